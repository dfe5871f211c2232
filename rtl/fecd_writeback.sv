module fecd_writeback
  import fecd_pkg::*;
#(
  parameter int ENGINES = 3
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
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
  input  logic [DATA_BANKS-1:0][63:0]           read_data,
  output bank_request_t [3*ENGINES-1:0]         request,
  input  logic [3*ENGINES-1:0]                  grant,
  output logic [31:0]                           count_clean,
  output logic [31:0]                           count_corrected,
  output logic [31:0]                           count_symbols,
  output logic [31:0]                           count_miscorrected,
  output logic [31:0]                           count_uncorrectable
);

  localparam int SLOTS = 8;
  localparam logic [63:0] FLAG_WORD_A = '1;
  localparam logic [63:0] FLAG_WORD_B = 64'h00ff_ffff_ffff_ffff;

  logic [ENGINES-1:0][FLIGHT_ENTRIES-1:0] unit_release;
  logic [ENGINES-1:0]                     unit_clean_set;
  ring_row_t [ENGINES-1:0]                unit_clean_row;
  logic [ENGINES-1:0]                     unit_clean_done;
  logic [ENGINES-1:0]                     unit_corrected;
  logic [ENGINES-1:0][3:0]                unit_symbols;
  logic [ENGINES-1:0]                     unit_miscorrected;
  logic [ENGINES-1:0]                     unit_uncorrectable;

  for (genvar e = 0; e < ENGINES; e++) begin : g_unit
    localparam int WRITE_LOW = 2 * e;
    localparam int WRITE_HIGH = 2 * e + 1;
    localparam int READ = 2 * ENGINES + e;

    // clean codeword: both flag words of its row written all ones
    logic       job_valid;
    logic [1:0] job_pending;
    ring_row_t  job_row;
    logic [3:0] job_entry;
    logic       job_half;
    logic       job_in_port;
    logic       job_port_half;
    logic       job_done;

    assign job_half = !job_pending[0];
    assign job_done = job_in_port && job_port_half && grant[WRITE_LOW];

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

    // search results, one column a cycle
    logic       search_parity;
    logic       virtual_found;
    logic       real_found;
    logic       anchor_hit;
    ring_row_t  search_row;
    logic [1:0] context_busy;
    logic [1:0] context_decided;
    logic [1:0] context_commit;
    logic [1:0] context_hit;
    logic [1:0] context_overflow;
    ring_row_t [1:0]  context_row;
    logic [1:0][3:0]  context_entry;
    logic [1:0][3:0]  context_count;
    logic [1:0][3:0]  context_symbols;

    logic        found_valid;
    logic        found_parity;
    logic [3:0]  found_column;
    logic        found_virtual;
    logic        found_real;
    logic [63:0] found_virtual_mask;
    logic [63:0] found_real_mask;
    ring_row_t   found_row;
    ring_row_t   found_virtual_row;
    logic        found_result;
    logic        found_correctable;
    logic [3:0]  found_symbols;

    assign virtual_found = |search_virtual_mask[e];
    assign real_found = |search_real_mask[e];
    assign search_row = search_column[e] == 4'd0 ? pending_row[search_parity] : context_row[search_parity];
    assign anchor_hit = (virtual_found && virtual_anchor[search_parity][search_column[e]]) || (real_found && real_anchor[search_parity][search_column[e]]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        search_parity <= 1'b0;
        found_valid <= 1'b0;
        found_parity <= 1'b0;
        found_column <= '0;
        found_virtual <= 1'b0;
        found_real <= 1'b0;
        found_virtual_mask <= '0;
        found_real_mask <= '0;
        found_row <= '0;
        found_virtual_row <= '0;
        found_result <= 1'b0;
        found_correctable <= 1'b0;
        found_symbols <= '0;
        context_row <= '0;
        context_entry <= '0;
        context_hit <= '0;
      end else begin
        found_valid <= search_valid[e];
        found_parity <= search_parity;
        found_column <= search_column[e];
        found_virtual <= search_valid[e] && virtual_found;
        found_real <= search_valid[e] && real_found;
        found_virtual_mask <= search_virtual_mask[e];
        found_real_mask <= search_real_mask[e];
        found_row <= search_row;
        found_virtual_row <= ring400_subtract(search_row, 9'(column_offset(search_column[e])));
        found_result <= result_valid[e];
        found_correctable <= result_correctable[e];
        found_symbols <= result_symbols[e];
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
    logic [2*SLOTS-1:0]       slot_read_issued;
    logic [2*SLOTS-1:0]       slot_ready;
    logic [2*SLOTS-1:0]       slot_write_issued;
    logic [2*SLOTS-1:0][4:0]  slot_bank;
    logic [2*SLOTS-1:0][7:0]  slot_address;
    logic [2*SLOTS-1:0][63:0] slot_data;

    logic [3:0] found_base;
    logic [4:0] found_total;
    logic       found_overflow;
    logic       found_commit;
    logic [4:0] virtual_bank;
    logic [7:0] virtual_address;
    logic [4:0] real_bank;
    logic [7:0] real_address;

    assign found_base = found_column == 4'd0 ? 4'd0 : context_count[found_parity];
    assign found_total = 5'(found_base) + 5'(found_virtual) + 5'(found_real);
    assign found_overflow = (found_column != 4'd0 && context_overflow[found_parity]) || found_total > 5'(SLOTS);
    assign found_commit = found_correctable && !context_hit[found_parity] && !found_overflow;
    assign virtual_bank = data_bank(found_virtual_row[2:0], found_column);
    assign virtual_address = data_address(found_virtual_row[8:3], found_column);
    assign real_bank = data_bank(found_row[2:0], found_column);
    assign real_address = data_address(found_row[8:3], found_column);

    // read port
    logic [2*SLOTS-1:0] read_candidate;
    logic [3:0]         read_pick;
    logic               read_found;
    logic               read_free;
    logic [3:0]         read_slot;
    logic [2:0]         return_valid;
    logic [2:0][3:0]    return_slot;
    logic [1:0][4:0]    return_bank;
    logic [63:0]        return_data;

    assign read_free = !request[READ].valid || grant[READ];

    always_comb begin
      read_pick = '0;
      read_found = 1'b0;
      for (int i = 2 * SLOTS - 1; i >= 0; i--) begin
        read_candidate[i] = slot_valid[i] && !slot_read_issued[i] && !bank_busy_ahead[slot_bank[i]] && !(request[READ].valid && read_slot == 4'(i));
        if (read_candidate[i]) begin
          read_pick = 4'(i);
          read_found = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request[READ] <= '0;
        read_slot <= '0;
        return_valid <= '0;
        return_slot <= '0;
        return_bank <= '0;
        return_data <= '0;
      end else begin
        if (read_free) begin
          request[READ].valid <= read_found;
          request[READ].write <= 1'b0;
          request[READ].bank <= slot_bank[read_pick];
          request[READ].address <= slot_address[read_pick];
          request[READ].data <= '0;
          read_slot <= read_pick;
        end
        return_valid <= {return_valid[1:0], grant[READ]};
        return_slot <= {return_slot[1:0], read_slot};
        return_bank <= {return_bank[0], request[READ].bank};
        if (return_valid[1]) begin
          return_data <= read_data[return_bank[1]];
        end
      end
    end

    // two write ports, one taking the lowest ready slot and one the highest
    logic [2*SLOTS-1:0] write_candidate;
    logic [3:0]         write_low_pick;
    logic [3:0]         write_high_pick;
    logic               write_found;
    logic               write_low_free;
    logic               write_high_free;
    logic               write_low_load;
    logic               write_high_load;
    logic               job_load;
    logic [3:0]         write_low_slot;
    logic [3:0]         write_high_slot;

    assign write_low_free = !request[WRITE_LOW].valid || grant[WRITE_LOW];
    assign write_high_free = !request[WRITE_HIGH].valid || grant[WRITE_HIGH];

    always_comb begin
      write_low_pick = '0;
      write_high_pick = '0;
      write_found = 1'b0;
      for (int i = 0; i < 2 * SLOTS; i++) begin
        write_candidate[i] = slot_valid[i] && context_commit[i / SLOTS] && slot_ready[i] && !slot_write_issued[i]
          && !bank_busy_ahead[slot_bank[i]]
          && !(request[WRITE_LOW].valid && !job_in_port && write_low_slot == 4'(i))
          && !(request[WRITE_HIGH].valid && write_high_slot == 4'(i));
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

    assign job_load = write_low_free && job_pending != 2'b00;
    assign write_low_load = write_low_free && !job_load && write_found;
    assign write_high_load = write_high_free && write_found && !(write_low_load && write_high_pick == write_low_pick);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request[WRITE_LOW] <= '0;
        request[WRITE_HIGH] <= '0;
        write_low_slot <= '0;
        write_high_slot <= '0;
        job_in_port <= 1'b0;
        job_port_half <= 1'b0;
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
        end else if (job_load) begin
          job_pending[job_half] <= 1'b0;
        end else if (job_done) begin
          job_valid <= 1'b0;
        end
        if (write_low_free) begin
          job_in_port <= job_load;
          job_port_half <= job_half;
          request[WRITE_LOW].valid <= job_load || write_low_load;
          request[WRITE_LOW].write <= 1'b1;
          if (job_load) begin
            request[WRITE_LOW].bank <= flag_bank(job_row, job_half);
            request[WRITE_LOW].address <= flag_address(job_row, job_half);
            request[WRITE_LOW].data <= job_half ? FLAG_WORD_B : FLAG_WORD_A;
          end else begin
            request[WRITE_LOW].bank <= slot_bank[write_low_pick];
            request[WRITE_LOW].address <= slot_address[write_low_pick];
            request[WRITE_LOW].data <= slot_data[write_low_pick];
          end
          write_low_slot <= write_low_pick;
        end
        if (write_high_free) begin
          request[WRITE_HIGH].valid <= write_high_load;
          request[WRITE_HIGH].write <= 1'b1;
          request[WRITE_HIGH].bank <= slot_bank[write_high_pick];
          request[WRITE_HIGH].address <= slot_address[write_high_pick];
          request[WRITE_HIGH].data <= slot_data[write_high_pick];
          write_high_slot <= write_high_pick;
        end
      end
    end

    // slot and context state
    logic [1:0] context_done;

    for (genvar p = 0; p < 2; p++) begin : g_context
      assign context_done[p] = context_busy[p] && context_decided[p] && context_commit[p]
        && (slot_valid[p*SLOTS +: SLOTS] & ~slot_write_issued[p*SLOTS +: SLOTS]) == '0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid <= '0;
        slot_read_issued <= '0;
        slot_ready <= '0;
        slot_write_issued <= '0;
        slot_bank <= '0;
        slot_address <= '0;
        slot_data <= '0;
        context_busy <= '0;
        context_decided <= '0;
        context_commit <= '0;
        context_overflow <= '0;
        context_count <= '0;
        context_symbols <= '0;
      end else begin
        for (int i = 0; i < 2 * SLOTS; i++) begin
          logic [3:0] position;
          position = 4'(i % SLOTS);
          if (found_valid && found_column == 4'd0 && found_parity == 1'(i / SLOTS)) begin
            slot_valid[i] <= 1'b0;
          end
          if (found_valid && found_parity == 1'(i / SLOTS) && found_virtual && position == found_base) begin
            slot_valid[i] <= 1'b1;
            slot_read_issued[i] <= 1'b0;
            slot_ready[i] <= 1'b0;
            slot_write_issued[i] <= 1'b0;
            slot_bank[i] <= virtual_bank;
            slot_address[i] <= virtual_address;
            slot_data[i] <= found_virtual_mask;
          end else if (found_valid && found_parity == 1'(i / SLOTS) && found_real && position == found_base + 4'(found_virtual)) begin
            slot_valid[i] <= 1'b1;
            slot_read_issued[i] <= 1'b0;
            slot_ready[i] <= 1'b0;
            slot_write_issued[i] <= 1'b0;
            slot_bank[i] <= real_bank;
            slot_address[i] <= real_address;
            slot_data[i] <= found_real_mask;
          end else begin
            if (grant[READ] && read_slot == 4'(i)) begin
              slot_read_issued[i] <= 1'b1;
            end
            if (return_valid[2] && return_slot[2] == 4'(i)) begin
              slot_ready[i] <= 1'b1;
              slot_data[i] <= slot_data[i] ^ return_data;
            end
            if ((grant[WRITE_LOW] && !job_in_port && write_low_slot == 4'(i)) || (grant[WRITE_HIGH] && write_high_slot == 4'(i))) begin
              slot_write_issued[i] <= 1'b1;
            end
          end
        end
        for (int p = 0; p < 2; p++) begin
          if (found_valid && found_parity == 1'(p)) begin
            if (found_column == 4'd0) begin
              context_busy[p] <= 1'b1;
              context_decided[p] <= 1'b0;
              context_commit[p] <= 1'b0;
            end
            context_count[p] <= found_overflow ? 4'(SLOTS) : 4'(found_total);
            context_overflow[p] <= found_overflow;
            if (found_result) begin
              context_decided[p] <= 1'b1;
              context_commit[p] <= found_commit;
              context_symbols[p] <= found_symbols;
              context_busy[p] <= found_commit;
            end
          end else if (context_done[p]) begin
            context_busy[p] <= 1'b0;
          end
        end
      end
    end

    // outcomes and release
    logic decided_now;

    assign decided_now = found_valid && found_result;

    always_comb begin
      unit_release[e] = '0;
      if (decided_now && !found_commit) begin
        unit_release[e][context_entry[found_parity]] = 1'b1;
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
    assign unit_miscorrected[e] = decided_now && found_correctable && !found_commit && !found_overflow;
    assign unit_uncorrectable[e] = decided_now && !(found_correctable && !found_overflow);

    assert property (@(posedge clk) disable iff (!rst_n) (search_valid[e] && search_column[e] == 4'd0) |-> !context_busy[search_parity]);
    assert property (@(posedge clk) disable iff (!rst_n) search_valid[e] |-> search_tag[e] == (search_column[e] == 4'd0 ? pending_entry[search_parity] : context_entry[search_parity]));
    assert property (@(posedge clk) disable iff (!rst_n) (clean_valid[e] && clean[e]) |-> !job_valid);
    assert property (@(posedge clk) disable iff (!rst_n) clean_valid[e] |-> flight_valid[clean_tag[e]]);
    assert property (@(posedge clk) disable iff (!rst_n) result_valid[e] |-> result_tag[e] == context_entry[search_parity]);
    assert property (@(posedge clk) disable iff (!rst_n) !(decided_now && found_correctable && found_overflow));
    assert property (@(posedge clk) disable iff (!rst_n) !(context_done[0] && context_done[1]));
  end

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
