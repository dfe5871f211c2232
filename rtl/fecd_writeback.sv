module fecd_writeback
  import fecd_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_enable,
  input  logic [ENGINES-1:0]                    clean_valid,
  input  logic [ENGINES-1:0]                    clean,
  input  logic [ENGINES-1:0][3:0]               clean_tag,
  input  logic [ENGINES-1:0]                    search_valid,
  input  logic [ENGINES-1:0][3:0]               search_column,
  input  logic [ENGINES-1:0][63:0]              search_virtual_mask,
  input  logic [ENGINES-1:0][63:0]              search_real_mask,
  input  logic [ENGINES-1:0][3:0]               search_tag,
  input  logic [ENGINES-1:0]                    result_valid,
  input  logic [ENGINES-1:0]                    result_correctable,
  input  logic [ENGINES-1:0][3:0]               result_symbols,
  input  logic [ENGINES-1:0][3:0]               result_tag,
  input  logic [FLIGHT_ENTRIES-1:0]             flight_valid,
  input  ring_row_t [FLIGHT_ENTRIES-1:0]        flight_row,
  input  ring_row_t [FLIGHT_ENTRIES-1:0]        flight_ring_row,
  input  logic [383:0]                          clean_ring,
  input  ring_row_t                             newest_row,
  input  logic                                  settled,
  output logic [FLIGHT_ENTRIES-1:0]             release_entry,
  output logic                                  clean_set,
  output ring_row_t                             clean_set_row,
  input  logic [DATA_BANKS-1:0]                 bank_busy_ahead,
  input  logic [DATA_BANKS-1:0]                 bank_busy_far,
  input  logic [1:0]                            reserved_valid,
  input  logic [1:0][4:0]                       reserved_bank,
  output logic [DATA_BANKS-1:0]                 bank_claim,
  input  logic [DATA_BANKS-1:0][63:0]           read_data,
  input  logic [3:0]                            tick_count,
  output bank_read_t [writeback_ports(ENGINES)-1:0] write_request,
  output logic [writeback_ports(ENGINES)-1:0][63:0] write_data,
  output logic [writeback_ports(ENGINES)-1:0]   write_yield,
  input  logic [writeback_ports(ENGINES)-1:0]   write_grant,
  output bank_read_t [writeback_ports(ENGINES)-1:0] read_request,
  output logic [writeback_ports(ENGINES)-1:0]   read_yield,
  input  logic [writeback_ports(ENGINES)-1:0]   read_grant,
  output bank_read_t                            flag_request,
  output logic                                  flag_half,
  input  logic                                  flag_grant,
  output logic [31:0]                           count_clean,
  output logic [31:0]                           count_corrected,
  output logic [31:0]                           count_symbols,
  output logic [31:0]                           count_miscorrected,
  output logic [31:0]                           count_uncorrectable
);

  localparam int SLOTS = 8;
  localparam int CONTEXTS = 2 * ENGINES;
  localparam int ENTRIES = CONTEXTS * SLOTS;
  localparam int ID_WIDTH = $clog2(ENTRIES);
  localparam int ENGINE_WIDTH = ENGINES > 1 ? $clog2(ENGINES) : 1;
  localparam logic [ENTRIES-1:0] ODD_SLOTS = {ENTRIES/2{2'b10}};
  localparam int PORTS = writeback_ports(ENGINES);
  localparam int PAIRS = PORTS / 2;
  localparam int PAIR_WIDTH = PAIRS > 1 ? $clog2(PAIRS) : 1;

  typedef logic [ID_WIDTH-2:0] pair_t;
  typedef logic [4:0] age_t;

  // banks that the ingress has chosen, and with the decode reads taken, for the access cycle
  function automatic logic bank_reserved(input logic [4:0] bank);
    return (reserved_valid[0] && reserved_bank[0] == bank) || (reserved_valid[1] && reserved_bank[1] == bank);
  endfunction

  function automatic logic bank_taken(input logic [4:0] bank);
    return bank_busy_ahead[bank] || bank_reserved(bank);
  endfunction

  // the lowest candidate of the oldest decode that has one, among the slots of one port
  function automatic pair_t pick_oldest(input logic [CONTEXTS-1:0][SLOTS/2-1:0] candidate,
                                                      input logic [CONTEXTS-1:0][CONTEXTS-1:0] older);
    pair_t pick;
    pick = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      logic       ahead;
      logic [1:0] low;
      ahead = 1'b0;
      for (int j = 0; j < CONTEXTS; j++) begin
        if (j != c && |candidate[j] && older[j][c]) begin
          ahead = 1'b1;
        end
      end
      low = '0;
      for (int k = SLOTS / 2 - 1; k >= 0; k--) begin
        if (candidate[c][k]) begin
          low = 2'(k);
        end
      end
      if (|candidate[c] && !ahead) begin
        pick = pair_t'(c * SLOTS / 2 + int'(low));
      end
    end
    return pick;
  endfunction

  // the same for the decode with rank older decodes that have a candidate
  function automatic pair_t pick_ranked(input logic [CONTEXTS-1:0][SLOTS/2-1:0] candidate,
                                        input logic [CONTEXTS-1:0][CONTEXTS-1:0] older, input int rank);
    pair_t pick;
    pick = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      int         ahead;
      logic [1:0] low;
      ahead = 0;
      for (int j = 0; j < CONTEXTS; j++) begin
        if (j != c && |candidate[j] && older[j][c]) begin
          ahead++;
        end
      end
      low = '0;
      for (int k = SLOTS / 2 - 1; k >= 0; k--) begin
        if (candidate[c][k]) begin
          low = 2'(k);
        end
      end
      if (|candidate[c] && ahead == rank) begin
        pick = pair_t'(c * SLOTS / 2 + int'(low));
      end
    end
    return pick;
  endfunction

  // state of the shared ports, which every unit reads
  bank_read_t [PORTS-1:0]             read_port;
  bank_read_t [PORTS-1:0]             write_port;
  age_t [PORTS-1:0]                   read_age;
  age_t [PORTS-1:0]                   write_age;
  pair_t [PORTS-1:0]                  read_slot;
  logic [PORTS-1:0]                   read_granted;
  logic [PORTS-1:0][ENTRIES-1:0]      write_taken;
  logic [ENTRIES-1:0]                 write_granted_entry;
  logic [ENTRIES-1:0]                 granted_entry;
  pair_t [PORTS-1:0]                  granted_read_slot;
  logic [PORTS-1:0][1:0]              return_valid;
  pair_t [PORTS-1:0][1:0]             return_slot;
  logic [PORTS-1:0][1:0][4:0]         return_bank;
  logic [PORTS-1:0][63:0]             return_data;
  logic [PAIRS-1:0][ENTRIES-1:0]      returning_from;
  logic [ENTRIES-1:0]                 returning;
  logic [ENTRIES-1:0]                 merging;
  logic [ENTRIES-1:0][PAIR_WIDTH-1:0] merge_pair;
  logic [ENGINE_WIDTH-1:0] flag_engine;
  logic                    flag_taken;
  logic [ENGINE_WIDTH-1:0] flag_taken_engine;
  logic                    flag_taken_half;

  // what the units offer
  logic [ENTRIES-1:0]                     read_candidate;
  logic [ENTRIES-1:0]                     write_candidate;
  logic [ENTRIES-1:0][4:0]                entry_bank;
  logic [ENTRIES-1:0][7:0]                entry_address;
  logic [ENTRIES-1:0][63:0]               entry_data;
  logic [ENTRIES-1:0][4:0]                held_bank;
  logic [ENTRIES-1:0][7:0]                held_address;
  logic [ENTRIES-1:0]                     held_unwritten;
  logic [ENTRIES-1:0]                     held_committed;
  age_t [CONTEXTS-1:0]                    context_age;
  logic [ENGINES-1:0][1:0]                job_offer;
  logic [ENGINES-1:0][3:0]                job_age;
  ring_row_t [ENGINES-1:0]                job_row;

  logic [ENGINES-1:0][FLIGHT_ENTRIES-1:0] unit_release;
  logic [ENGINES-1:0]                     unit_clean_set;
  ring_row_t [ENGINES-1:0]                unit_clean_row;
  logic [ENGINES-1:0]                     unit_clean_done;
  logic [ENGINES-1:0]                     unit_corrected;
  logic [ENGINES-1:0][3:0]                unit_symbols;
  logic [ENGINES-1:0]                     unit_miscorrected;
  logic [ENGINES-1:0]                     unit_uncorrectable;
  logic [ENGINES-1:0]                     unit_job_valid;
  logic [ENGINES-1:0]                     unit_committed;

  for (genvar e = 0; e < ENGINES; e++) begin : g_unit
    localparam int BASE = 2 * SLOTS * e;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unit_clean_set[e] <= 1'b0;
        unit_clean_row[e] <= '0;
      end else begin
        unit_clean_set[e] <= clean_valid[e] && clean[e];
        unit_clean_row[e] <= flight_ring_row[clean_tag[e]];
      end
    end

    // flag words of a clean codeword's row, written all ones through the shared flag port
    logic       job_valid;
    logic [1:0] job_pending;
    logic [3:0] job_entry;
    logic [1:0] job_remaining;
    logic [1:0] job_in_port;
    logic       job_done;
    logic       job_clk;
    ring_row_t  job_ring_row;

    assign job_remaining = job_pending & ~(flag_taken && flag_taken_engine == ENGINE_WIDTH'(e) ? 2'b01 << flag_taken_half : 2'b00);
    assign job_in_port = flag_request.valid && flag_engine == ENGINE_WIDTH'(e) ? 2'b01 << flag_half : 2'b00;
    assign job_offer[e] = job_remaining & ~job_in_port;
    assign job_done = job_valid && job_remaining == 2'b00;
    assign job_age[e] = tick_count - job_entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        job_valid <= 1'b0;
        job_pending <= '0;
      end else if (clean_valid[e] && clean[e]) begin
        job_valid <= 1'b1;
        job_pending <= 2'b11;
      end else begin
        job_pending <= job_remaining;
        if (job_done) begin
          job_valid <= 1'b0;
        end
      end
    end

    fecd_clock_gate u_job_gate (
      .clk         (clk),
      .enable      ((clean_valid[e] && clean[e]) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      if (!rst_n) begin
        job_ring_row <= '0;
        job_entry <= '0;
      end else begin
        job_ring_row <= flight_ring_row[clean_tag[e]];
        job_entry <= clean_tag[e];
      end
    end

    assign job_row[e] = job_ring_row;
    assign unit_job_valid[e] = job_valid;

    // anchors of both partners of every word, looked up before the search
    ring_row_t [1:0]       pending_row;
    logic [1:0][3:0]       pending_entry;
    logic [1:0][14:0]      real_anchor;
    logic [1:0][14:0]      virtual_anchor;
    logic                  walk_parity;
    logic                  walk_active;
    logic                  walk_target;
    logic [3:0]            walk_column;
    ring_row_t             walk_row;
    ring_row_t             walk_ring_row;
    logic                  lookup_valid;
    logic                  lookup_target;
    logic [3:0]            lookup_column;
    ring_row_t             lookup_real_index;
    ring_row_t             lookup_virtual_index;
    logic                  lookup_real_complete;
    logic                  lookup_virtual_before;
    logic [8:0]            walk_offset;
    logic                  walk_clk;

    assign walk_offset = 9'(column_offset(walk_column));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        walk_active <= 1'b0;
        walk_column <= '0;
        lookup_valid <= 1'b0;
        lookup_target <= 1'b0;
        lookup_column <= '0;
        lookup_real_index <= '0;
        lookup_virtual_index <= '0;
        lookup_real_complete <= 1'b0;
        lookup_virtual_before <= 1'b0;
      end else begin
        if (clean_valid[e] && !clean[e]) begin
          walk_active <= 1'b1;
          walk_column <= '0;
        end else if (walk_active) begin
          walk_active <= walk_column != 4'd14;
          walk_column <= walk_column + 4'd1;
        end
        lookup_valid <= walk_active;
        lookup_target <= walk_target;
        lookup_column <= walk_column;
        lookup_real_index <= ring384_add(walk_ring_row, walk_offset);
        lookup_virtual_index <= ring384_subtract(walk_ring_row, walk_offset);
        lookup_real_complete <= ring400_distance(newest_row, walk_row) >= walk_offset;
        lookup_virtual_before <= !settled && walk_row < walk_offset;
      end
    end

    // walk start, pending words and anchors on clocks that run only as they are written
    fecd_clock_gate u_walk_gate (
      .clk         (clk),
      .enable      ((clean_valid[e] && !clean[e]) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
      if (!rst_n) begin
        walk_parity <= 1'b0;
        walk_target <= 1'b0;
        walk_row <= '0;
        walk_ring_row <= '0;
      end else begin
        walk_parity <= !walk_parity;
        walk_target <= walk_parity;
        walk_row <= flight_row[clean_tag[e]];
        walk_ring_row <= flight_ring_row[clean_tag[e]];
      end
    end

    for (genvar p = 0; p < 2; p++) begin : g_pending
      logic       pending_clk;
      ring_row_t  row;
      logic [3:0] entry;

      fecd_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      ((clean_valid[e] && !clean[e] && walk_parity == 1'(p)) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (pending_clk)
      );

      always_ff @(posedge pending_clk) begin
        if (!rst_n) begin
          row <= '0;
          entry <= '0;
        end else begin
          row <= flight_row[clean_tag[e]];
          entry <= clean_tag[e];
        end
      end

      assign pending_row[p] = row;
      assign pending_entry[p] = entry;
    end

    // a walk writes one column of its anchors a cycle
    for (genvar p = 0; p < 2; p++) begin : g_anchor
      logic        anchor_clk;
      logic [14:0] real_columns;
      logic [14:0] virtual_columns;

      fecd_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      ((lookup_valid && lookup_target == 1'(p)) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (anchor_clk)
      );

      always_ff @(posedge anchor_clk) begin
        if (!rst_n) begin
          real_columns <= '0;
          virtual_columns <= '0;
        end else begin
          real_columns[lookup_column] <= lookup_real_complete && clean_ring[lookup_real_index];
          virtual_columns[lookup_column] <= lookup_virtual_before || clean_ring[lookup_virtual_index];
        end
      end

      assign real_anchor[p] = real_columns;
      assign virtual_anchor[p] = virtual_columns;
    end

    // search results, one column a cycle, placed into slots as they arrive
    logic       search_parity;
    logic       virtual_found;
    logic       real_found;
    logic       anchor_hit;
    ring_row_t  search_row;
    logic [3:0] search_entry;
    ring_row_t  search_virtual_row;
    logic [1:0] context_busy;
    logic [1:0] context_decided;
    logic [1:0] context_commit;
    logic [1:0] context_hit;
    logic [1:0] context_overflow;
    ring_row_t [1:0]  context_row;
    logic [1:0][3:0]  context_entry;
    logic [1:0][3:0]  context_count;
    logic [1:0][3:0]  context_symbols;
    logic [3:0] found_base;
    logic [4:0] found_total;
    logic       found_overflow;
    logic       found_commit;
    logic [4:0] virtual_bank;
    logic [7:0] virtual_address;
    logic [4:0] real_bank;
    logic [7:0] real_address;
    logic       decided_now;
    logic       search_start;

    assign virtual_found = search_valid[e] && |search_virtual_mask[e];
    assign real_found = search_valid[e] && |search_real_mask[e];
    assign search_start = search_valid[e] && search_column[e] == 4'd0;
    assign search_row = search_start ? pending_row[search_parity] : context_row[search_parity];
    assign search_entry = search_start ? pending_entry[search_parity] : context_entry[search_parity];
    assign anchor_hit = (virtual_found && virtual_anchor[search_parity][search_column[e]]) || (real_found && real_anchor[search_parity][search_column[e]]);
    assign virtual_bank = data_bank(search_virtual_row[2:0], search_column[e]);
    assign virtual_address = data_address(search_virtual_row[8:3], search_column[e]);
    assign real_bank = data_bank(search_row[2:0], search_column[e]);
    assign real_address = data_address(search_row[8:3], search_column[e]);
    assign found_base = search_start ? 4'd0 : context_count[search_parity];
    assign found_total = 5'(found_base) + 5'(virtual_found) + 5'(real_found);
    assign found_overflow = (!search_start && context_overflow[search_parity]) || found_total > 5'(SLOTS);
    assign found_commit = result_correctable[e] && !context_hit[search_parity] && !anchor_hit && !found_overflow;
    assign decided_now = search_valid[e] && result_valid[e];

    // an idle context is aged by the decode that it takes next, which holds until that decode's search starts
    // a decode still busy after 16 ticks counts on past 15, so that it stays ahead of younger ones
    for (genvar p = 0; p < 2; p++) begin : g_age
      logic [3:0] tick_age;
      logic       late;

      assign tick_age = tick_count - (context_busy[p] ? context_entry[p] : pending_entry[p]);
      assign context_age[2 * e + p] = late && tick_age != 4'd15 ? {1'b1, tick_age} : {1'b0, tick_age};

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          late <= 1'b0;
        end else begin
          late <= context_busy[p] && (late || tick_age == 4'd15);
        end
      end
    end

    // the virtual row of the next column is stepped one column ahead
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        search_parity <= 1'b0;
        search_virtual_row <= '0;
        context_hit <= '0;
      end else begin
        if (search_valid[e]) begin
          search_virtual_row <= ring400_subtract(search_virtual_row, search_column[e] % 4'd3 == 4'd2 ? 9'd20 : 9'd8);
        end else begin
          search_virtual_row <= ring400_subtract(pending_row[search_parity], 9'(column_offset(4'd0)));
        end
        if (search_valid[e]) begin
          if (search_start) begin
            context_hit[search_parity] <= anchor_hit;
          end else begin
            context_hit[search_parity] <= context_hit[search_parity] || anchor_hit;
          end
        end
        if (result_valid[e]) begin
          search_parity <= !search_parity;
        end
      end
    end

    // row and entry of a context, taken as its search starts
    for (genvar p = 0; p < 2; p++) begin : g_context_start
      logic       start_clk;
      ring_row_t  row;
      logic [3:0] entry;

      fecd_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      ((search_start && search_parity == 1'(p)) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (start_clk)
      );

      always_ff @(posedge start_clk) begin
        if (!rst_n) begin
          row <= '0;
          entry <= '0;
        end else begin
          row <= pending_row[p];
          entry <= pending_entry[p];
        end
      end

      assign context_row[p] = row;
      assign context_entry[p] = entry;
    end

    // word slots, eight for each of the two decodes that can be between search and write
    logic [2*SLOTS-1:0]       slot_valid;
    logic [2*SLOTS-1:0]       slot_read_issued;
    logic [2*SLOTS-1:0]       slot_ready;
    logic [2*SLOTS-1:0]       slot_write_issued;
    logic [2*SLOTS-1:0][4:0]  slot_bank;
    logic [2*SLOTS-1:0][7:0]  slot_address;
    logic [2*SLOTS-1:0]       slot_busy;
    logic [2*SLOTS-1:0]       allocate_virtual;
    logic [2*SLOTS-1:0]       allocate_real;
    logic [2*SLOTS-1:0]       offered;
    logic [2*SLOTS-1:0]       recent_read;
    logic [2*SLOTS-1:0]       recent_write;
    logic [2*SLOTS-1:0]       unit_read_candidate;
    logic [2*SLOTS-1:0]       unit_write_candidate;
    logic [2*SLOTS-1:0][4:0]  unit_bank;
    logic [2*SLOTS-1:0][7:0]  unit_address;
    logic [2*SLOTS-1:0][63:0] unit_data;
    logic [1:0]               context_done;

    assign read_candidate[BASE +: 2*SLOTS] = unit_read_candidate;
    assign write_candidate[BASE +: 2*SLOTS] = unit_write_candidate;
    assign entry_bank[BASE +: 2*SLOTS] = unit_bank;
    assign entry_address[BASE +: 2*SLOTS] = unit_address;
    assign entry_data[BASE +: 2*SLOTS] = unit_data;

    // writes take a slot's registered bank, since no slot is written while it is being placed
    for (genvar i = 0; i < 2 * SLOTS; i++) begin : g_held_word
      assign held_bank[BASE + i] = slot_bank[i];
      assign held_address[BASE + i] = slot_address[i];
      assign held_unwritten[BASE + i] = slot_valid[i] && !slot_write_issued[i] && !recent_write[i];
      assign held_committed[BASE + i] = context_commit[i / SLOTS] || (decided_now && found_commit && search_parity == 1'(i / SLOTS));
    end

    always_comb begin
      for (int i = 0; i < 2 * SLOTS; i++) begin
        logic here;
        here = search_valid[e] && search_parity == 1'(i / SLOTS);
        allocate_virtual[i] = here && virtual_found && 4'(i % SLOTS) == found_base;
        allocate_real[i] = here && real_found && !allocate_virtual[i] && 4'(i % SLOTS) == found_base + 4'(virtual_found);
      end
    end

    // each slot's bank is looked up a cycle ahead in the decode reads
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_busy <= '0;
      end else begin
        for (int i = 0; i < 2 * SLOTS; i++) begin
          slot_busy[i] <= bank_busy_far[unit_bank[i]];
        end
      end
    end

    // grants are taken in a cycle late, and until then their slots are not offered again
    always_comb begin
      for (int i = 0; i < 2 * SLOTS; i++) begin
        pair_t pair;
        pair = pair_t'((BASE + i) / 2);
        recent_read[i] = 1'b0;
        for (int k = 0; k < PAIRS; k++) begin
          recent_read[i] = recent_read[i] || (read_granted[2 * k + i % 2] && granted_read_slot[2 * k + i % 2] == pair);
        end
        recent_write[i] = write_granted_entry[BASE + i];
        offered[i] = recent_read[i] || recent_write[i];
        for (int k = 0; k < PAIRS; k++) begin
          offered[i] = offered[i] || (read_port[2 * k + i % 2].valid && read_slot[2 * k + i % 2] == pair);
        end
        for (int t = 0; t < PORTS; t++) begin
          offered[i] = offered[i] || write_taken[t][BASE + i];
        end
      end
    end

    // a word found now may be read at once, and a word whose read data returns now may be written, its data then
    // merging in its request cycle
    always_comb begin
      for (int i = 0; i < 2 * SLOTS; i++) begin
        if (allocate_virtual[i]) begin
          unit_bank[i] = virtual_bank;
          unit_address[i] = virtual_address;
          unit_read_candidate[i] = !bank_taken(virtual_bank) && !found_overflow;
        end else if (allocate_real[i]) begin
          unit_bank[i] = real_bank;
          unit_address[i] = real_address;
          unit_read_candidate[i] = !bank_taken(real_bank) && !found_overflow;
        end else begin
          unit_bank[i] = slot_bank[i];
          unit_address[i] = slot_address[i];
          unit_read_candidate[i] = slot_valid[i] && !slot_read_issued[i] && !slot_busy[i] && !bank_reserved(slot_bank[i]) && !offered[i];
        end
        unit_write_candidate[i] = slot_valid[i] && context_commit[i / SLOTS] && (slot_ready[i] || merging[BASE + i] || returning[BASE + i])
          && !slot_write_issued[i] && !slot_busy[i] && !bank_reserved(slot_bank[i]) && !offered[i];
      end
    end

    // slot words on clocks that run only when a word is placed or merged
    for (genvar i = 0; i < 2 * SLOTS; i++) begin : g_slot
      logic        word_clk;
      logic [4:0]  word_bank;
      logic [7:0]  word_address;
      logic [63:0] word;

      fecd_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (allocate_virtual[i] || allocate_real[i] || merging[BASE + i] || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (!rst_n) begin
          word_bank <= '0;
          word_address <= '0;
          word <= '0;
        end else if (allocate_virtual[i] || allocate_real[i]) begin
          word_bank <= unit_bank[i];
          word_address <= unit_address[i];
          word <= allocate_virtual[i] ? search_virtual_mask[e] : search_real_mask[e];
        end else begin
          word <= word ^ return_data[2 * merge_pair[BASE + i] + i % 2];
        end
      end

      assign slot_bank[i] = word_bank;
      assign slot_address[i] = word_address;
      assign unit_data[i] = word;
    end

    for (genvar p = 0; p < 2; p++) begin : g_context
      assign context_done[p] = context_busy[p] && context_decided[p] && context_commit[p]
        && (slot_valid[p*SLOTS +: SLOTS] & ~slot_write_issued[p*SLOTS +: SLOTS] & ~recent_write[p*SLOTS +: SLOTS]) == '0;
    end

    // the words of a decode that writes nothing are dropped at its decision
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid <= '0;
        slot_read_issued <= '0;
        slot_ready <= '0;
        slot_write_issued <= '0;
        context_busy <= '0;
        context_decided <= '0;
        context_commit <= '0;
        context_overflow <= '0;
        context_count <= '0;
        context_symbols <= '0;
      end else begin
        for (int i = 0; i < 2 * SLOTS; i++) begin
          if (search_start && search_parity == 1'(i / SLOTS)) begin
            slot_valid[i] <= 1'b0;
          end
          if (allocate_virtual[i] || allocate_real[i]) begin
            slot_valid[i] <= 1'b1;
            slot_read_issued[i] <= 1'b0;
            slot_ready[i] <= 1'b0;
            slot_write_issued[i] <= 1'b0;
          end else begin
            if (recent_read[i]) begin
              slot_read_issued[i] <= 1'b1;
            end
            if (merging[BASE + i]) begin
              slot_ready[i] <= 1'b1;
            end
            if (recent_write[i]) begin
              slot_write_issued[i] <= 1'b1;
            end
          end
          if (decided_now && !found_commit && search_parity == 1'(i / SLOTS)) begin
            slot_valid[i] <= 1'b0;
          end
        end
        for (int p = 0; p < 2; p++) begin
          if (search_valid[e] && search_parity == 1'(p)) begin
            if (search_start) begin
              context_busy[p] <= 1'b1;
              context_decided[p] <= 1'b0;
              context_commit[p] <= 1'b0;
            end
            context_count[p] <= found_overflow ? 4'(SLOTS) : 4'(found_total);
            context_overflow[p] <= found_overflow;
            if (result_valid[e]) begin
              context_decided[p] <= 1'b1;
              context_commit[p] <= found_commit;
              context_symbols[p] <= result_symbols[e];
              context_busy[p] <= found_commit;
            end
          end else if (context_done[p]) begin
            context_busy[p] <= 1'b0;
          end
        end
      end
    end

    // outcomes and release
    always_comb begin
      unit_release[e] = '0;
      if (decided_now && !found_commit) begin
        unit_release[e][search_entry] = 1'b1;
      end
      for (int p = 0; p < 2; p++) begin
        if (context_done[p]) begin
          unit_release[e][context_entry[p]] = 1'b1;
        end
      end
      if (job_done) begin
        unit_release[e][job_entry] = 1'b1;
      end
    end

    assign unit_clean_done[e] = job_done;
    assign unit_committed[e] = |(context_busy & context_decided & context_commit);
    assign unit_corrected[e] = |context_done;
    assign unit_symbols[e] = context_done[0] ? context_symbols[0] : context_done[1] ? context_symbols[1] : 4'd0;
    assign unit_miscorrected[e] = decided_now && result_correctable[e] && !found_commit && !found_overflow;
    assign unit_uncorrectable[e] = decided_now && !(result_correctable[e] && !found_overflow);

    assert property (@(posedge clk) disable iff (!rst_n) search_start |-> !context_busy[search_parity]);
    assert property (@(posedge clk) disable iff (!rst_n) search_valid[e] |-> search_tag[e] == search_entry);
    assert property (@(posedge clk) disable iff (!rst_n) (clean_valid[e] && clean[e]) |-> !job_valid);
    assert property (@(posedge clk) disable iff (!rst_n) clean_valid[e] |-> flight_valid[clean_tag[e]]);
    assert property (@(posedge clk) disable iff (!rst_n) result_valid[e] |-> result_tag[e] == context_entry[search_parity]);
    assert property (@(posedge clk) disable iff (!rst_n) !(decided_now && result_correctable[e] && found_overflow));
    assert property (@(posedge clk) disable iff (!rst_n) result_valid[e] |-> search_valid[e] && search_column[e] == 4'd14);
    assert property (@(posedge clk) disable iff (!rst_n) !(context_done[0] && context_done[1]));
    assert property (@(posedge clk) disable iff (!rst_n) search_start |-> (slot_valid[search_parity*SLOTS +: SLOTS] & ~slot_read_issued[search_parity*SLOTS +: SLOTS]) == '0);
  end

  // decode order, the older one first, and of one age the lower context
  // the order is taken a cycle ahead, which is exact for every decode with a candidate, since a context's entry
  // changes only while it is idle and the tick count moves all ages alike
  logic [CONTEXTS-1:0][CONTEXTS-1:0] context_order;
  logic [CONTEXTS-1:0][CONTEXTS-1:0] context_older;

  always_comb begin
    for (int a = 0; a < CONTEXTS; a++) begin
      for (int b = 0; b < CONTEXTS; b++) begin
        context_order[a][b] = context_age[a] > context_age[b] || (context_age[a] == context_age[b] && a < b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_older <= '0;
    end else begin
      context_older <= context_order;
    end
  end

  for (genvar a = 0; a < CONTEXTS; a++) begin : g_order_check
    for (genvar b = 0; b < CONTEXTS; b++) begin : g_pair
      if (a != b) begin : g_check
        assert property (@(posedge clk) disable iff (!rst_n)
          (|read_candidate[a*SLOTS +: SLOTS] || |write_candidate[a*SLOTS +: SLOTS]) && (|read_candidate[b*SLOTS +: SLOTS] || |write_candidate[b*SLOTS +: SLOTS])
          |-> context_older[a][b] == context_order[a][b]);
      end
    end
  end

  // a bank that holds an unwritten word of a committed decode is left to the write-back. ingress chooses no word for
  // it from the cycle after the claim, so only the words that ingress has already chosen go ahead of the write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_claim <= '0;
    end else begin
      for (int b = 0; b < DATA_BANKS; b++) begin
        logic claimed;
        claimed = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
          claimed = claimed || (held_unwritten[i] && held_committed[i] && held_bank[i] == 5'(b));
        end
        bank_claim[b] <= claimed;
      end
    end
  end

  // a pair of reads and a pair of writes for every two engines, shared by all units and offered afresh every cycle.
  // pair k serves the decode of rank k, the oldest first. a read port serves the even or the odd slots, since each
  // merges its own return data
  logic [PORTS-1:0][CONTEXTS-1:0][SLOTS/2-1:0] read_class;
  logic [PORTS-1:0]                            read_found;
  pair_t [PORTS-1:0]                           read_pick;
  logic [PORTS-1:0]                            write_found;
  logic [PORTS-1:0][4:0]                       write_bank;
  logic [PORTS-1:0][7:0]                       write_address;
  age_t [PORTS-1:0]                            write_order;

  always_comb begin
    for (int t = 0; t < PORTS; t++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int k = 0; k < SLOTS / 2; k++) begin
          read_class[t][c][k] = read_candidate[c * SLOTS + 2 * k + t % 2];
        end
      end
      if (t < 2) begin
        read_found[t] = |read_class[t];
        read_pick[t] = pick_oldest(read_class[t], context_older);
      end else begin
        int holders;
        holders = 0;
        for (int c = 0; c < CONTEXTS; c++) begin
          holders += int'(|read_class[t][c]);
        end
        read_found[t] = holders > t / 2;
        read_pick[t] = pick_ranked(read_class[t], context_older, t / 2);
      end
    end
  end

  // the first write port takes the oldest decode's lowest ready word and the second its highest ready word in another
  // bank, or else the next decode's lowest. on both, words that share their bank with another unwritten word of their
  // decode go first. the bank comparisons within a decode are made on the slots' registered banks,
  // beside the candidates, and the picks are one-hot, so a slot's port state is a register of its own
  logic [CONTEXTS-1:0][SLOTS-1:0][SLOTS-1:0] write_same;
  logic [CONTEXTS-1:0][SLOTS-1:0]            crowded_next;
  logic [CONTEXTS-1:0][SLOTS-1:0]            write_crowded;
  logic [CONTEXTS-1:0][SLOTS-1:0]            write_low;
  logic [CONTEXTS-1:0][SLOTS-1:0]            write_other;
  logic [CONTEXTS-1:0][PORTS-1:0]            write_rank;
  logic [PORTS-1:0][ENTRIES-1:0]             write_choice;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int k = 0; k < SLOTS; k++) begin
        write_same[c][k][k] = 1'b0;
        for (int j = k + 1; j < SLOTS; j++) begin
          write_same[c][k][j] = held_bank[c * SLOTS + k] == held_bank[c * SLOTS + j];
          write_same[c][j][k] = write_same[c][k][j];
        end
      end
      for (int k = 0; k < SLOTS; k++) begin
        crowded_next[c][k] = |(write_same[c][k] & held_unwritten[c*SLOTS +: SLOTS]);
      end
    end
  end

  // a slot's crowding is taken a cycle late, which only delays the order it gives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_crowded <= '0;
    end else begin
      write_crowded <= crowded_next;
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [SLOTS-1:0] candidate;
      logic [SLOTS-1:0] first_pool;
      logic [SLOTS-1:0] apart;
      logic [SLOTS-1:0] second_pool;
      logic             below;
      int               ahead;
      candidate = write_candidate[c*SLOTS +: SLOTS];
      first_pool = |(candidate & write_crowded[c]) ? candidate & write_crowded[c] : candidate;
      below = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        write_low[c][k] = first_pool[k] && !below;
        below = below || first_pool[k];
      end
      for (int k = 0; k < SLOTS; k++) begin
        apart[k] = candidate[k] && !write_low[c][k] && (write_same[c][k] & write_low[c]) == '0;
      end
      second_pool = |(apart & write_crowded[c]) ? apart & write_crowded[c] : apart;
      below = 1'b0;
      for (int k = SLOTS - 1; k >= 0; k--) begin
        write_other[c][k] = second_pool[k] && !below;
        below = below || second_pool[k];
      end
      ahead = 0;
      for (int j = 0; j < CONTEXTS; j++) begin
        if (j != c && |write_candidate[j*SLOTS +: SLOTS] && context_older[j][c]) begin
          ahead++;
        end
      end
      for (int r = 0; r < PORTS; r++) begin
        write_rank[c][r] = |candidate && ahead == r;
      end
    end
    write_choice = '0;
    for (int k = 0; k < PAIRS; k++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (write_rank[c][k]) begin
          write_choice[2 * k][c*SLOTS +: SLOTS] = write_low[c];
          write_choice[2 * k + 1][c*SLOTS +: SLOTS] = write_other[c];
        end
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int j = 0; j < CONTEXTS; j++) begin
          if (write_rank[c][k + PAIRS] && write_rank[j][k] && write_other[j] == '0) begin
            write_choice[2 * k + 1][c*SLOTS +: SLOTS] = write_low[c];
          end
        end
      end
    end
    for (int t = 0; t < PORTS; t++) begin
      write_found[t] = |write_choice[t];
      write_bank[t] = '0;
      write_address[t] = '0;
      write_order[t] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (write_choice[t][i]) begin
          write_bank[t] = write_bank[t] | held_bank[i];
          write_address[t] = write_address[t] | held_address[i];
          write_order[t] = write_order[t] | context_age[i / SLOTS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_port <= '0;
      write_port <= '0;
      read_age <= '0;
      write_age <= '0;
      read_slot <= '0;
      read_granted <= '0;
      write_taken <= '0;
      write_granted_entry <= '0;
      granted_read_slot <= '0;
    end else begin
      for (int t = 0; t < PORTS; t++) begin
        read_port[t].valid <= read_found[t];
        read_port[t].bank <= entry_bank[{read_pick[t], 1'(t)}];
        read_port[t].address <= entry_address[{read_pick[t], 1'(t)}];
        read_age[t] <= context_age[read_pick[t] / pair_t'(SLOTS / 2)];
        read_slot[t] <= read_pick[t];
        write_port[t].valid <= write_found[t];
        write_port[t].bank <= write_bank[t];
        write_port[t].address <= write_address[t];
        write_age[t] <= write_order[t];
      end
      read_granted <= read_grant;
      write_taken <= write_choice;
      write_granted_entry <= granted_entry;
      granted_read_slot <= read_slot;
    end
  end

  always_comb begin
    granted_entry = '0;
    for (int t = 0; t < PORTS; t++) begin
      granted_entry = granted_entry | (write_taken[t] & {ENTRIES{write_grant[t]}});
    end
  end

  // a write's word is final by its request cycle, except for a slot that merges its read data in that cycle, whose
  // word is taken with the data added
  always_comb begin
    for (int t = 0; t < PORTS; t++) begin
      write_data[t] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (write_taken[t][i]) begin
          write_data[t] = write_data[t] | entry_data[i];
        end
      end
      for (int r = 0; r < PORTS; r++) begin
        logic [ENTRIES-1:0] source;
        for (int i = 0; i < ENTRIES; i++) begin
          source[i] = merge_pair[i] == PAIR_WIDTH'(r / 2);
        end
        if (|(write_taken[t] & merging & source & (r % 2 == 1 ? ODD_SLOTS : ~ODD_SLOTS))) begin
          write_data[t] = write_data[t] ^ return_data[r];
        end
      end
    end
  end

  // read data returns two cycles after the grant, and the merging slot is found a cycle ahead
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      returning[i] = 1'b0;
      for (int k = 0; k < PAIRS; k++) begin
        returning_from[k][i] = return_valid[2 * k + i % 2][1] && return_slot[2 * k + i % 2][1] == pair_t'(i / 2);
        returning[i] = returning[i] || returning_from[k][i];
      end
    end
  end

  // the pair whose read port returns a slot's data, where there are several
  if (PAIRS > 1) begin : g_merge_pair
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        merge_pair <= '0;
      end else begin
        for (int i = 0; i < ENTRIES; i++) begin
          for (int k = 0; k < PAIRS; k++) begin
            if (returning_from[k][i]) begin
              merge_pair[i] <= PAIR_WIDTH'(k);
            end
          end
        end
      end
    end

    for (genvar i = 0; i < ENTRIES; i++) begin : g_check
      logic [PAIRS-1:0] sources;

      for (genvar k = 0; k < PAIRS; k++) begin : g_source
        assign sources[k] = returning_from[k][i];
      end

      assert property (@(posedge clk) disable iff (!rst_n) $onehot0(sources));
    end
  end else begin : g_single_pair
    assign merge_pair = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_slot <= '0;
      return_bank <= '0;
      merging <= '0;
    end else begin
      for (int t = 0; t < PORTS; t++) begin
        return_valid[t] <= {return_valid[t][0], read_grant[t]};
        return_slot[t] <= {return_slot[t][0], read_slot[t]};
        return_bank[t] <= {return_bank[t][0], read_port[t].bank};
      end
      for (int i = 0; i < ENTRIES; i++) begin
        merging[i] <= returning[i];
      end
    end
  end

  for (genvar t = 0; t < PORTS; t++) begin : g_return
    logic        return_clk;
    logic [63:0] word;

    fecd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (return_valid[t][1] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= read_data[return_bank[t][1]];
      end
    end

    assign return_data[t] = word;
  end

  // flag words of the oldest clean codeword, the lower half first
  logic                    flag_found;
  logic [ENGINE_WIDTH-1:0] flag_choice;

  always_comb begin
    flag_found = 1'b0;
    flag_choice = '0;
    for (int e = 0; e < ENGINES; e++) begin
      logic ahead;
      ahead = 1'b0;
      for (int j = 0; j < ENGINES; j++) begin
        if (j != e && job_offer[j] != 2'b00 && (job_age[j] > job_age[e] || (job_age[j] == job_age[e] && j < e))) begin
          ahead = 1'b1;
        end
      end
      if (job_offer[e] != 2'b00 && !ahead) begin
        flag_found = 1'b1;
        flag_choice = ENGINE_WIDTH'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_request <= '0;
      flag_half <= 1'b0;
      flag_engine <= '0;
      flag_taken <= 1'b0;
      flag_taken_engine <= '0;
      flag_taken_half <= 1'b0;
    end else begin
      logic half;
      half = !job_offer[flag_choice][0];
      flag_request.valid <= flag_found;
      flag_request.bank <= flag_bank(job_row[flag_choice], half);
      flag_request.address <= flag_address(job_row[flag_choice], half);
      flag_half <= half;
      flag_engine <= flag_choice;
      flag_taken <= flag_grant;
      flag_taken_engine <= flag_engine;
      flag_taken_half <= flag_half;
    end
  end

  // of two write-back requests for one bank the older decode goes first, and a decode's reads before its writes
  // ages are taken as the requests are offered, so they compare without the tick count
  logic [2*PORTS-1:0]      port_valid;
  logic [2*PORTS-1:0][4:0] port_bank;
  age_t [2*PORTS-1:0]      port_age;
  logic [2*PORTS-1:0]      port_yield;

  always_comb begin
    for (int t = 0; t < PORTS; t++) begin
      port_valid[t] = read_port[t].valid;
      port_bank[t] = read_port[t].bank;
      port_age[t] = read_age[t];
      port_valid[PORTS + t] = write_port[t].valid;
      port_bank[PORTS + t] = write_port[t].bank;
      port_age[PORTS + t] = write_age[t];
    end
    for (int i = 0; i < 2 * PORTS; i++) begin
      port_yield[i] = 1'b0;
      for (int j = 0; j < 2 * PORTS; j++) begin
        logic ahead;
        ahead = port_age[j] > port_age[i] || (port_age[j] == port_age[i] && j < i);
        if (j != i && port_valid[j] && port_bank[j] == port_bank[i] && ahead) begin
          port_yield[i] = 1'b1;
        end
      end
    end
  end

  assign read_request = read_port;
  assign write_request = write_port;
  assign read_yield = port_yield[PORTS-1:0];
  assign write_yield = port_yield[2*PORTS-1:PORTS];

  // scheduler and counters
  always_comb begin
    release_entry = '0;
    clean_set = 1'b0;
    clean_set_row = '0;
    for (int e = 0; e < ENGINES; e++) begin
      release_entry = release_entry | unit_release[e];
      clean_set = clean_set || unit_clean_set[e];
      clean_set_row = clean_set_row | (unit_clean_set[e] ? unit_clean_row[e] : 9'd0);
    end
  end

  // counters, each on a clock that runs while an outcome of its kind can occur. the enables come from registers a
  // level or two ahead of the outcomes, so a counter is clocked in a few more cycles than it counts
  logic clean_count_clk;
  logic commit_count_clk;
  logic decision_count_clk;

  fecd_clock_gate u_clean_count_gate (
    .clk         (clk),
    .enable      (|unit_job_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (clean_count_clk)
  );

  fecd_clock_gate u_commit_count_gate (
    .clk         (clk),
    .enable      (|unit_committed || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (commit_count_clk)
  );

  fecd_clock_gate u_decision_count_gate (
    .clk         (clk),
    .enable      (|(search_valid & result_valid) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (decision_count_clk)
  );

  always_ff @(posedge clean_count_clk) begin
    if (!rst_n) begin
      count_clean <= '0;
    end else begin
      logic [31:0] clean_sum;
      clean_sum = count_clean;
      for (int e = 0; e < ENGINES; e++) begin
        clean_sum = clean_sum + 32'(unit_clean_done[e]);
      end
      count_clean <= clean_sum;
    end
  end

  always_ff @(posedge commit_count_clk) begin
    if (!rst_n) begin
      count_corrected <= '0;
      count_symbols <= '0;
    end else begin
      logic [31:0] corrected_sum;
      logic [31:0] symbol_sum;
      corrected_sum = count_corrected;
      symbol_sum = count_symbols;
      for (int e = 0; e < ENGINES; e++) begin
        corrected_sum = corrected_sum + 32'(unit_corrected[e]);
        symbol_sum = symbol_sum + 32'(unit_symbols[e]);
      end
      count_corrected <= corrected_sum;
      count_symbols <= symbol_sum;
    end
  end

  always_ff @(posedge decision_count_clk) begin
    if (!rst_n) begin
      count_miscorrected <= '0;
      count_uncorrectable <= '0;
    end else begin
      logic [31:0] miscorrected_sum;
      logic [31:0] uncorrectable_sum;
      miscorrected_sum = count_miscorrected;
      uncorrectable_sum = count_uncorrectable;
      for (int e = 0; e < ENGINES; e++) begin
        miscorrected_sum = miscorrected_sum + 32'(unit_miscorrected[e]);
        uncorrectable_sum = uncorrectable_sum + 32'(unit_uncorrectable[e]);
      end
      count_miscorrected <= miscorrected_sum;
      count_uncorrectable <= uncorrectable_sum;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(unit_clean_set));

endmodule
