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
  input  logic [DATA_BANKS-1:0][63:0]           read_data,
  input  logic [3:0]                            tick_count,
  output bank_write_t [2*ENGINES-1:0]           write_request,
  output logic [2*ENGINES-1:0]                  write_yield,
  input  logic [2*ENGINES-1:0]                  write_grant,
  output bank_read_t [2*ENGINES-1:0]            read_request,
  output logic [2*ENGINES-1:0]                  read_yield,
  input  logic [2*ENGINES-1:0]                  read_grant,
  output logic [31:0]                           count_clean,
  output logic [31:0]                           count_corrected,
  output logic [31:0]                           count_symbols,
  output logic [31:0]                           count_miscorrected,
  output logic [31:0]                           count_uncorrectable
);

  localparam int SLOTS = 8;
  localparam logic [63:0] FLAG_WORD_A = '1;
  localparam logic [63:0] FLAG_WORD_B = 64'h00ff_ffff_ffff_ffff;

  // banks that the ingress has chosen, and with the decode reads taken, for the access cycle
  function automatic logic bank_reserved(input logic [4:0] bank);
    return (reserved_valid[0] && reserved_bank[0] == bank) || (reserved_valid[1] && reserved_bank[1] == bank);
  endfunction

  function automatic logic bank_taken(input logic [4:0] bank);
    return bank_busy_ahead[bank] || bank_reserved(bank);
  endfunction

  logic [ENGINES-1:0][FLIGHT_ENTRIES-1:0] unit_release;
  logic [ENGINES-1:0]                     unit_clean_set;
  ring_row_t [ENGINES-1:0]                unit_clean_row;
  logic [ENGINES-1:0]                     unit_clean_done;
  logic [ENGINES-1:0]                     unit_corrected;
  logic [ENGINES-1:0][3:0]                unit_symbols;
  logic [ENGINES-1:0]                     unit_miscorrected;
  logic [ENGINES-1:0]                     unit_uncorrectable;
  bank_write_t [2*ENGINES-1:0]            write_port;
  bank_read_t [2*ENGINES-1:0]             read_port;
  logic [2*ENGINES-1:0][3:0]              write_age;
  logic [2*ENGINES-1:0][3:0]              read_age;

  for (genvar e = 0; e < ENGINES; e++) begin : g_unit
    localparam int WRITE_LOW = 2 * e;
    localparam int WRITE_HIGH = 2 * e + 1;
    localparam int READ = 2 * e;

    // flag words of a clean codeword's row, written all ones
    logic       job_valid;
    logic [1:0] job_pending;
    ring_row_t  job_row;
    logic [3:0] job_entry;
    logic       job_half;
    logic       job_in_port;
    logic       job_port_half;
    logic       job_granted;
    logic       job_granted_late;
    logic       job_granted_half;
    logic [1:0] job_remaining;
    logic [1:0] job_offered;
    logic       job_done;
    logic       job_offer;

    assign job_granted = job_in_port && write_grant[WRITE_LOW];
    assign job_remaining = job_pending & ~({1'b0, job_granted_late} << job_granted_half);
    assign job_done = job_valid && job_remaining == 2'b00;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unit_clean_set[e] <= 1'b0;
        unit_clean_row[e] <= '0;
      end else begin
        unit_clean_set[e] <= clean_valid[e] && clean[e];
        unit_clean_row[e] <= flight_ring_row[clean_tag[e]];
      end
    end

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

    assign walk_offset = 9'(column_offset(walk_column));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_row <= '0;
        pending_entry <= '0;
        walk_parity <= 1'b0;
        walk_active <= 1'b0;
        walk_target <= 1'b0;
        walk_column <= '0;
        walk_row <= '0;
        walk_ring_row <= '0;
        lookup_valid <= 1'b0;
        lookup_target <= 1'b0;
        lookup_column <= '0;
        lookup_real_index <= '0;
        lookup_virtual_index <= '0;
        lookup_real_complete <= 1'b0;
        lookup_virtual_before <= 1'b0;
        real_anchor <= '0;
        virtual_anchor <= '0;
      end else begin
        if (clean_valid[e] && !clean[e]) begin
          pending_row[walk_parity] <= flight_row[clean_tag[e]];
          pending_entry[walk_parity] <= clean_tag[e];
          walk_parity <= !walk_parity;
          walk_active <= 1'b1;
          walk_target <= walk_parity;
          walk_column <= '0;
          walk_row <= flight_row[clean_tag[e]];
          walk_ring_row <= flight_ring_row[clean_tag[e]];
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
        if (lookup_valid) begin
          real_anchor[lookup_target][lookup_column] <= lookup_real_complete && clean_ring[lookup_real_index];
          virtual_anchor[lookup_target][lookup_column] <= lookup_virtual_before || clean_ring[lookup_virtual_index];
        end
      end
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

    assign virtual_found = search_valid[e] && |search_virtual_mask[e];
    assign real_found = search_valid[e] && |search_real_mask[e];
    assign search_row = search_column[e] == 4'd0 ? pending_row[search_parity] : context_row[search_parity];
    assign search_entry = search_column[e] == 4'd0 ? pending_entry[search_parity] : context_entry[search_parity];
    assign anchor_hit = (virtual_found && virtual_anchor[search_parity][search_column[e]]) || (real_found && real_anchor[search_parity][search_column[e]]);
    assign virtual_bank = data_bank(search_virtual_row[2:0], search_column[e]);
    assign virtual_address = data_address(search_virtual_row[8:3], search_column[e]);
    assign real_bank = data_bank(search_row[2:0], search_column[e]);
    assign real_address = data_address(search_row[8:3], search_column[e]);
    assign found_base = search_column[e] == 4'd0 ? 4'd0 : context_count[search_parity];
    assign found_total = 5'(found_base) + 5'(virtual_found) + 5'(real_found);
    assign found_overflow = (search_column[e] != 4'd0 && context_overflow[search_parity]) || found_total > 5'(SLOTS);
    assign found_commit = result_correctable[e] && !context_hit[search_parity] && !anchor_hit && !found_overflow;
    assign decided_now = search_valid[e] && result_valid[e];

    // the virtual row of the next column is stepped one column ahead
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        search_parity <= 1'b0;
        search_virtual_row <= '0;
        context_row <= '0;
        context_entry <= '0;
        context_hit <= '0;
      end else begin
        if (search_valid[e]) begin
          search_virtual_row <= ring400_subtract(search_virtual_row, search_column[e] % 4'd3 == 4'd2 ? 9'd20 : 9'd8);
        end else begin
          search_virtual_row <= ring400_subtract(pending_row[search_parity], 9'(column_offset(4'd0)));
        end
        if (search_valid[e]) begin
          if (search_column[e] == 4'd0) begin
            context_row[search_parity] <= pending_row[search_parity];
            context_entry[search_parity] <= pending_entry[search_parity];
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

    // word slots, eight for each of the two decodes that can be between search and write
    logic [2*SLOTS-1:0]       slot_valid;
    logic [2*SLOTS-1:0]       slot_real;
    logic [2*SLOTS-1:0]       slot_read_issued;
    logic [2*SLOTS-1:0]       slot_ready;
    logic [2*SLOTS-1:0]       slot_write_issued;
    logic [2*SLOTS-1:0][4:0]  slot_bank;
    logic [2*SLOTS-1:0][7:0]  slot_address;
    logic [2*SLOTS-1:0][63:0] slot_data;
    logic [2*SLOTS-1:0]       slot_busy;
    logic [2*SLOTS-1:0]       allocate_virtual;
    logic [2*SLOTS-1:0]       allocate_real;

    // each slot's bank is looked up a cycle ahead in the decode reads
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_busy <= '0;
      end else begin
        for (int i = 0; i < 2 * SLOTS; i++) begin
          if (allocate_virtual[i]) begin
            slot_busy[i] <= bank_busy_far[virtual_bank];
          end else if (allocate_real[i]) begin
            slot_busy[i] <= bank_busy_far[real_bank];
          end else begin
            slot_busy[i] <= bank_busy_far[slot_bank[i]];
          end
        end
      end
    end

    // ports 0 and 1 write, port 2 reads virtual words and port 3 real words, each offering afresh every cycle
    logic [3:0][3:0]          offer_slot;
    logic [3:0][3:0]          request_slot;
    logic [2*SLOTS-1:0]       offered;
    logic [1:0]               found_word;
    logic [1:0][3:0]          found_slot;
    logic [1:0][4:0]          found_bank;
    logic [1:0][7:0]          found_address;
    logic [1:0]               read_found;
    logic [1:0]               read_direct;
    logic [2*SLOTS-1:0]       write_candidate;
    logic [3:0]               write_low_pick;
    logic [3:0]               write_high_pick;
    logic                     write_found;
    logic [1:0][2:0]          return_valid;
    logic [1:0][2:0][3:0]     return_slot;
    logic [1:0][1:0][4:0]     return_bank;
    logic [1:0][63:0]         return_data;
    logic [2*SLOTS-1:0]       merging;
    logic [2*SLOTS-1:0][63:0] merge_data;
    logic [1:0][63:0]         write_bypass;
    bank_write_t [1:0]        unit_write;
    bank_read_t [1:0]         unit_read;
    logic [1:0][3:0]          unit_write_age;
    logic [1:0][3:0]          unit_read_age;

    assign write_port[WRITE_LOW +: 2] = unit_write;
    assign read_port[READ +: 2] = unit_read;
    logic [1:0][3:0]          context_age;
    logic [3:0]               search_age;
    logic [3:0]               job_age;

    always_comb begin
      for (int p = 0; p < 2; p++) begin
        context_age[p] = tick_count - context_entry[p];
      end
      search_age = tick_count - search_entry;
      job_age = tick_count - job_entry;
    end

    assign write_age[WRITE_LOW +: 2] = unit_write_age;
    assign read_age[READ +: 2] = unit_read_age;

    // grants are taken in a cycle late, and until then their slots are not offered again
    logic [1:0]         read_granted;
    logic [1:0]         write_granted;
    logic [3:0][3:0]    granted_slot;
    logic [2*SLOTS-1:0] recent_read;
    logic [2*SLOTS-1:0] recent_write;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_granted <= '0;
        write_granted <= '0;
        granted_slot <= '0;
      end else begin
        read_granted <= read_grant[READ +: 2];
        write_granted <= {write_grant[WRITE_HIGH], write_grant[WRITE_LOW] && !job_in_port};
        granted_slot <= request_slot;
      end
    end

    always_comb begin
      for (int i = 0; i < 2 * SLOTS; i++) begin
        recent_read[i] = (read_granted[0] && granted_slot[2] == 4'(i)) || (read_granted[1] && granted_slot[3] == 4'(i));
        recent_write[i] = (write_granted[0] && granted_slot[0] == 4'(i)) || (write_granted[1] && granted_slot[1] == 4'(i));
      end
    end

    assign found_word = {real_found, virtual_found};
    assign found_slot[0] = {search_parity, 3'(found_base)};
    assign found_slot[1] = {search_parity, 3'(found_base + 4'(virtual_found))};
    assign found_bank = {real_bank, virtual_bank};
    assign found_address = {real_address, virtual_address};

    always_comb begin
      for (int i = 0; i < 2 * SLOTS; i++) begin
        offered[i] = recent_read[i] || recent_write[i];
        offered[i] = offered[i] || (write_port[WRITE_LOW].valid && !job_in_port && request_slot[0] == 4'(i));
        offered[i] = offered[i] || (write_port[WRITE_HIGH].valid && request_slot[1] == 4'(i));
        for (int t = 0; t < 2; t++) begin
          offered[i] = offered[i] || (read_port[READ + t].valid && request_slot[2 + t] == 4'(i));
        end
      end
    end

    // reads take the oldest waiting word of the port's kind, else a word found now
    for (genvar t = 0; t < 2; t++) begin : g_read_pick
      always_comb begin
        offer_slot[2 + t] = found_slot[t];
        read_found[t] = 1'b0;
        for (int i = 2 * SLOTS - 1; i >= 0; i--) begin
          if (slot_valid[i] && slot_real[i] == 1'(t) && !slot_read_issued[i] && !slot_busy[i] && !bank_reserved(slot_bank[i]) && !offered[i]) begin
            offer_slot[2 + t] = 4'(i);
            read_found[t] = 1'b1;
          end
        end
      end

      assign read_direct[t] = !read_found[t] && found_word[t] && !bank_taken(found_bank[t]) && !found_overflow;
    end

    // writes take a clean codeword's flag words first, then the lowest and the highest ready slot
    always_comb begin
      write_low_pick = '0;
      write_high_pick = '0;
      write_found = 1'b0;
      for (int i = 0; i < 2 * SLOTS; i++) begin
        write_candidate[i] = slot_valid[i] && context_commit[i / SLOTS] && (slot_ready[i] || merging[i]) && !slot_write_issued[i]
          && !slot_busy[i] && !bank_reserved(slot_bank[i]) && !offered[i];
        if (write_candidate[i]) begin
          write_high_pick = 4'(i);
          write_found = 1'b1;
        end
      end
      for (int i = 2 * SLOTS - 1; i >= 0; i--) begin
        if (write_candidate[i]) begin
          write_low_pick = 4'(i);
        end
      end
    end

    // a half is not offered again while it is in the port or its grant is being taken in
    assign job_offered = {1'b0, job_in_port && write_port[WRITE_LOW].valid} << job_port_half;
    assign job_half = !(job_remaining[0] && !job_offered[0]);
    assign job_offer = (job_remaining & ~job_offered) != 2'b00;
    assign offer_slot[0] = write_low_pick;
    assign offer_slot[1] = write_high_pick;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unit_write <= '0;
        unit_write_age <= '0;
        unit_read <= '0;
        unit_read_age <= '0;
        request_slot <= '0;
        job_in_port <= 1'b0;
        job_port_half <= 1'b0;
        job_granted_late <= 1'b0;
        job_granted_half <= 1'b0;
        job_valid <= 1'b0;
        job_pending <= '0;
        job_row <= '0;
        job_entry <= '0;
      end else begin
        if (clean_valid[e] && clean[e]) begin
          job_valid <= 1'b1;
          job_pending <= 2'b11;
          job_row <= flight_ring_row[clean_tag[e]];
          job_entry <= clean_tag[e];
        end else begin
          job_pending <= job_remaining;
          if (job_done) begin
            job_valid <= 1'b0;
          end
        end
        job_granted_late <= job_granted;
        job_granted_half <= job_port_half;
        job_in_port <= job_offer;
        job_port_half <= job_half;
        unit_write[0].valid <= job_offer || write_found;
        if (job_offer) begin
          unit_write[0].bank <= flag_bank(job_row, job_half);
          unit_write[0].address <= flag_address(job_row, job_half);
          unit_write[0].data <= job_half ? FLAG_WORD_B : FLAG_WORD_A;
          unit_write_age[0] <= job_age;
        end else begin
          unit_write[0].bank <= slot_bank[write_low_pick];
          unit_write[0].address <= slot_address[write_low_pick];
          unit_write[0].data <= slot_data[write_low_pick] ^ write_bypass[0];
          unit_write_age[0] <= context_age[write_low_pick / 4'(SLOTS)];
        end
        unit_write[1].valid <= write_found && (job_offer || write_high_pick != write_low_pick);
        unit_write[1].bank <= slot_bank[write_high_pick];
        unit_write[1].address <= slot_address[write_high_pick];
        unit_write[1].data <= slot_data[write_high_pick] ^ write_bypass[1];
        unit_write_age[1] <= context_age[write_high_pick / 4'(SLOTS)];
        for (int t = 0; t < 2; t++) begin
          unit_read[t].valid <= read_found[t] || read_direct[t];
          if (read_found[t]) begin
            unit_read[t].bank <= slot_bank[offer_slot[2 + t]];
            unit_read[t].address <= slot_address[offer_slot[2 + t]];
            unit_read_age[t] <= context_age[offer_slot[2 + t] / 4'(SLOTS)];
          end else begin
            unit_read[t].bank <= found_bank[t];
            unit_read[t].address <= found_address[t];
            unit_read_age[t] <= search_age;
          end
        end
        request_slot <= offer_slot;
      end
    end

    // read data returns two cycles after the grant
    for (genvar t = 0; t < 2; t++) begin : g_return
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          return_valid[t] <= '0;
          return_slot[t] <= '0;
          return_bank[t] <= '0;
          return_data[t] <= '0;
        end else begin
          return_valid[t] <= {return_valid[t][1:0], read_grant[READ + t]};
          return_slot[t] <= {return_slot[t][1:0], request_slot[2 + t]};
          return_bank[t] <= {return_bank[t][0], read_port[READ + t].bank};
          if (return_valid[t][1]) begin
            return_data[t] <= read_data[return_bank[t][1]];
          end
        end
      end
    end

    // a returning word merges into its slot, and a write offered in that cycle takes the merged word
    // the merging slot is found a cycle ahead
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        merging <= '0;
      end else begin
        for (int i = 0; i < 2 * SLOTS; i++) begin
          merging[i] <= (return_valid[0][1] && return_slot[0][1] == 4'(i)) || (return_valid[1][1] && return_slot[1][1] == 4'(i));
        end
      end
    end

    always_comb begin
      for (int i = 0; i < 2 * SLOTS; i++) begin
        merge_data[i] = return_slot[1][2] == 4'(i) && return_valid[1][2] ? return_data[1] : return_data[0];
      end
      for (int k = 0; k < 2; k++) begin
        write_bypass[k] = merging[offer_slot[k]] ? return_data[slot_real[offer_slot[k]]] : 64'd0;
      end
    end

    // slot and context state
    logic [1:0]         context_done;

    always_comb begin
      for (int i = 0; i < 2 * SLOTS; i++) begin
        logic here;
        here = search_valid[e] && search_parity == 1'(i / SLOTS);
        allocate_virtual[i] = here && virtual_found && 4'(i % SLOTS) == found_base;
        allocate_real[i] = here && real_found && !allocate_virtual[i] && 4'(i % SLOTS) == found_base + 4'(virtual_found);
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
        .enable      (allocate_virtual[i] || allocate_real[i] || merging[i] || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (!rst_n) begin
          word_bank <= '0;
          word_address <= '0;
          word <= '0;
        end else if (allocate_virtual[i]) begin
          word_bank <= virtual_bank;
          word_address <= virtual_address;
          word <= search_virtual_mask[e];
        end else if (allocate_real[i]) begin
          word_bank <= real_bank;
          word_address <= real_address;
          word <= search_real_mask[e];
        end else begin
          word <= word ^ merge_data[i];
        end
      end

      assign slot_bank[i] = word_bank;
      assign slot_address[i] = word_address;
      assign slot_data[i] = word;
    end

    for (genvar p = 0; p < 2; p++) begin : g_context
      assign context_done[p] = context_busy[p] && context_decided[p] && context_commit[p]
        && (slot_valid[p*SLOTS +: SLOTS] & ~slot_write_issued[p*SLOTS +: SLOTS] & ~recent_write[p*SLOTS +: SLOTS]) == '0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid <= '0;
        slot_real <= '0;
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
          if (search_valid[e] && search_parity == 1'(i / SLOTS) && search_column[e] == 4'd0) begin
            slot_valid[i] <= 1'b0;
          end
          if (allocate_virtual[i] || allocate_real[i]) begin
            slot_valid[i] <= 1'b1;
            slot_real[i] <= allocate_real[i];
            slot_read_issued[i] <= 1'b0;
            slot_ready[i] <= 1'b0;
            slot_write_issued[i] <= 1'b0;
          end else begin
            if (recent_read[i]) begin
              slot_read_issued[i] <= 1'b1;
            end
            if (merging[i]) begin
              slot_ready[i] <= 1'b1;
            end
            if (recent_write[i]) begin
              slot_write_issued[i] <= 1'b1;
            end
          end
        end
        for (int p = 0; p < 2; p++) begin
          if (search_valid[e] && search_parity == 1'(p)) begin
            if (search_column[e] == 4'd0) begin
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
    assign unit_corrected[e] = |context_done;
    assign unit_symbols[e] = context_done[0] ? context_symbols[0] : context_done[1] ? context_symbols[1] : 4'd0;
    assign unit_miscorrected[e] = decided_now && result_correctable[e] && !found_commit && !found_overflow;
    assign unit_uncorrectable[e] = decided_now && !(result_correctable[e] && !found_overflow);

    assert property (@(posedge clk) disable iff (!rst_n) (search_valid[e] && search_column[e] == 4'd0) |-> !context_busy[search_parity]);
    assert property (@(posedge clk) disable iff (!rst_n) search_valid[e] |-> search_tag[e] == (search_column[e] == 4'd0 ? pending_entry[search_parity] : context_entry[search_parity]));
    assert property (@(posedge clk) disable iff (!rst_n) (clean_valid[e] && clean[e]) |-> !job_valid);
    assert property (@(posedge clk) disable iff (!rst_n) clean_valid[e] |-> flight_valid[clean_tag[e]]);
    assert property (@(posedge clk) disable iff (!rst_n) result_valid[e] |-> result_tag[e] == context_entry[search_parity]);
    assert property (@(posedge clk) disable iff (!rst_n) !(decided_now && result_correctable[e] && found_overflow));
    assert property (@(posedge clk) disable iff (!rst_n) result_valid[e] |-> search_valid[e] && search_column[e] == 4'd14);
    assert property (@(posedge clk) disable iff (!rst_n) !(context_done[0] && context_done[1]));
  end

  // of two write-back requests for one bank the older decode goes first, and a decode's reads before its writes
  // ages are taken as the requests are offered, so they compare without the tick count
  localparam int PORTS = 4 * ENGINES;

  logic [PORTS-1:0]      port_valid;
  logic [PORTS-1:0][4:0] port_bank;
  logic [PORTS-1:0][3:0] port_age;
  logic [PORTS-1:0]      port_yield;

  always_comb begin
    for (int i = 0; i < 2 * ENGINES; i++) begin
      port_valid[i] = read_port[i].valid;
      port_bank[i] = read_port[i].bank;
      port_age[i] = read_age[i];
      port_valid[2 * ENGINES + i] = write_port[i].valid;
      port_bank[2 * ENGINES + i] = write_port[i].bank;
      port_age[2 * ENGINES + i] = write_age[i];
    end
    for (int i = 0; i < PORTS; i++) begin
      port_yield[i] = 1'b0;
      for (int j = 0; j < PORTS; j++) begin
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
  assign read_yield = port_yield[2*ENGINES-1:0];
  assign write_yield = port_yield[PORTS-1:2*ENGINES];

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_clean <= '0;
      count_corrected <= '0;
      count_symbols <= '0;
      count_miscorrected <= '0;
      count_uncorrectable <= '0;
    end else begin
      logic [31:0] clean_sum;
      logic [31:0] corrected_sum;
      logic [31:0] symbol_sum;
      logic [31:0] miscorrected_sum;
      logic [31:0] uncorrectable_sum;
      clean_sum = count_clean;
      corrected_sum = count_corrected;
      symbol_sum = count_symbols;
      miscorrected_sum = count_miscorrected;
      uncorrectable_sum = count_uncorrectable;
      for (int e = 0; e < ENGINES; e++) begin
        clean_sum = clean_sum + 32'(unit_clean_done[e]);
        corrected_sum = corrected_sum + 32'(unit_corrected[e]);
        symbol_sum = symbol_sum + 32'(unit_symbols[e]);
        miscorrected_sum = miscorrected_sum + 32'(unit_miscorrected[e]);
        uncorrectable_sum = uncorrectable_sum + 32'(unit_uncorrectable[e]);
      end
      count_clean <= clean_sum;
      count_corrected <= corrected_sum;
      count_symbols <= symbol_sum;
      count_miscorrected <= miscorrected_sum;
      count_uncorrectable <= uncorrectable_sum;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(unit_clean_set));

endmodule
