module fecd_buffer
  import fecd_pkg::*;
#(
  parameter int WRITEBACK_PORTS = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,
  input  logic                           row_word_valid,
  input  row_t                           row_word_row,
  input  logic [3:0]                     row_word_column,
  input  logic [63:0]                    row_word_data,
  output logic                           row_word_ready,
  input  logic                           row_accepted,
  input  row_t                           row_accepted_row,
  output logic                           row_complete,
  output row_t                           row_complete_row,
  input  logic                           read_start,
  input  logic [1:0]                     read_phase,
  input  ring_row_t                      read_row,
  input  logic                           read_early,
  output logic [3:0]                     lane_active,
  output logic [3:0][5:0]                real_select,
  output logic [3:0][5:0]                virtual_select,
  output logic [DATA_BANKS-1:0]          bank_busy_ahead,
  output logic [DATA_BANKS-1:0]          bank_busy_far,
  output logic [1:0]                     reserved_valid,
  output logic [1:0][4:0]                reserved_bank,
  input  logic [DATA_BANKS-1:0]          writeback_claim,
  output logic [DATA_BANKS-1:0][63:0]    bank_read_data,
  input  bank_read_t [WRITEBACK_PORTS-1:0] writeback_write,
  input  logic [WRITEBACK_PORTS-1:0][63:0] writeback_write_data,
  input  logic [WRITEBACK_PORTS-1:0]     writeback_write_yield,
  output logic [WRITEBACK_PORTS-1:0]     writeback_write_grant,
  input  bank_read_t [WRITEBACK_PORTS-1:0] writeback_read,
  input  logic [WRITEBACK_PORTS-1:0]     writeback_read_yield,
  output logic [WRITEBACK_PORTS-1:0]     writeback_read_grant,
  input  bank_read_t                     flag_request,
  input  logic                           flag_half,
  output logic                           flag_grant,
  input  logic                           egress_read_valid,
  input  logic                           egress_read_flag,
  input  row_t                           egress_read_row,
  input  logic [3:0]                     egress_read_column,
  output logic                           egress_read_ready,
  output logic                           egress_data_valid,
  output logic [63:0]                    egress_data
);

  localparam int POOL = 16;
  localparam int POOL_INDEX = $clog2(POOL);
  localparam int POOL_COUNT = $clog2(POOL + 1);

  logic [BANKS-1:0][63:0] read_data;

  assign bank_read_data = read_data[DATA_BANKS-1:0];
  localparam int EGRESS_QUEUE = 4;
  localparam int CLEAR_PORT = 2;
  localparam int FLAG_PORT = 3;
  localparam int WRITE_PORTS = 4 + WRITEBACK_PORTS;
  localparam int READ_PORTS = WRITEBACK_PORTS + 1;
  localparam int EGRESS_PORT = WRITEBACK_PORTS;
  localparam int BUSES = 2 + WRITEBACK_PORTS;
  localparam int SOURCE_WIDTH = $clog2(BUSES);
  localparam logic [WRITE_PORTS-1:0] DATA_WRITE_PORTS = ~((WRITE_PORTS'(1) << CLEAR_PORT) | (WRITE_PORTS'(1) << FLAG_PORT));

  bank_read_t [WRITE_PORTS-1:0]  write_port;
  logic [WRITE_PORTS-1:0]        write_grant;
  bank_read_t [READ_PORTS-1:0]   read_port;
  logic [READ_PORTS-1:0]         read_grant;

  // row completion, 64 cycles after acceptance
  logic [63:0] accepted_delay;
  logic        complete_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_delay <= '0;
    end else begin
      accepted_delay <= {accepted_delay[62:0], row_accepted};
    end
  end

  assign row_complete = accepted_delay[63];

  fecd_clock_gate u_complete_clock_gate (
    .clk         (clk),
    .enable      (row_complete || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (complete_clk)
  );

  always_ff @(posedge complete_clk) begin
    if (!rst_n) begin
      row_complete_row <= '0;
    end else begin
      row_complete_row <= row_increment(row_complete_row);
    end
  end

  // decode read sequencers, one per tick phase
  logic [3:0][5:0] real_select_next;
  logic [3:0][5:0] virtual_select_next;
  logic [3:0][5:0] real_select_far;
  logic [3:0][5:0] virtual_select_far;
  logic [3:0][7:0] real_address;
  logic [3:0][7:0] virtual_address;

  for (genvar q = 0; q < 4; q++) begin : g_sequencer
    logic       active;
    logic [3:0] column;
    logic [1:0] column_class;
    logic [2:0] column_group;
    ring_row_t  row;
    ring_row_t  virtual_row;
    logic       early;
    logic       below;
    logic [8:0] step;
    logic       shift;
    logic [2:0] real_index;
    logic [2:0] virtual_index;
    logic       load;
    logic       far_active;
    logic [1:0] far_class;
    logic       far_shift;
    logic       far_real_bit;
    logic [2:0] far_virtual_residue;
    logic       far_below;
    logic       step_clk;
    logic       start_clk;

    assign step = column_class == 2'd2 ? 9'd20 : 9'd8;
    assign load = read_start && read_phase == 2'(q);

    // banks of the column after this one, three cycles before its access
    always_comb begin
      far_active = 1'b0;
      far_class = '0;
      far_shift = 1'b0;
      far_real_bit = row[2];
      far_virtual_residue = virtual_row[2:0] - step[2:0];
      far_below = below || (early && virtual_row < step);
      if (load) begin
        far_active = 1'b1;
        far_real_bit = read_row[2];
        far_virtual_residue = read_row[2:0] - 3'(column_offset(4'd0));
        far_below = read_early && read_row < 9'(column_offset(4'd0));
      end else if (active) begin
        far_active = column != 4'd14;
        far_class = column_class == 2'd2 ? 2'd0 : column_class + 2'd1;
        far_shift = column >= 4'd8;
      end
      real_select_far[q] = '0;
      virtual_select_far[q] = '0;
      real_select_far[q][{far_class, far_real_bit ^ far_shift}] = far_active;
      virtual_select_far[q][{far_class, far_virtual_residue[2] ^ far_shift}] = far_active && !far_below;
    end

    // clocks of the stepping state and of the start row
    fecd_clock_gate u_step_clock_gate (
      .clk         (clk),
      .enable      (load || active || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (step_clk)
    );

    fecd_clock_gate u_start_clock_gate (
      .clk         (clk),
      .enable      (load || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      if (!rst_n) begin
        row <= '0;
        early <= 1'b0;
      end else begin
        row <= read_row;
        early <= read_early;
      end
    end

    always_ff @(posedge step_clk) begin
      if (!rst_n) begin
        active <= 1'b0;
        column <= '0;
        column_class <= '0;
        column_group <= '0;
        virtual_row <= '0;
        below <= 1'b0;
      end else if (load) begin
        active <= 1'b1;
        column <= '0;
        column_class <= '0;
        column_group <= '0;
        virtual_row <= ring400_subtract(read_row, 9'(column_offset(4'd0)));
        below <= read_early && read_row < 9'(column_offset(4'd0));
      end else begin
        active <= column != 4'd14;
        column <= column + 4'd1;
        column_class <= column_class == 2'd2 ? 2'd0 : column_class + 2'd1;
        column_group <= column_group + 3'(column_class == 2'd2);
        virtual_row <= ring400_subtract(virtual_row, step);
        below <= below || (early && virtual_row < step);
      end
    end

    // lane bank k holds column class k/2 and residue bit k%2 above the phase
    assign shift = column >= 4'd9;
    assign real_index = {column_class, row[2] ^ shift};
    assign virtual_index = {column_class, virtual_row[2] ^ shift};

    always_comb begin
      real_select_next[q] = '0;
      virtual_select_next[q] = '0;
      if (active) begin
        real_select_next[q][real_index] = 1'b1;
        virtual_select_next[q][virtual_index] = !below;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_active[q] <= 1'b0;
        real_select[q] <= '0;
        virtual_select[q] <= '0;
        real_address[q] <= '0;
        virtual_address[q] <= '0;
      end else begin
        lane_active[q] <= active;
        real_select[q] <= real_select_next[q];
        virtual_select[q] <= virtual_select_next[q];
        real_address[q] <= 8'(column_group * 6'd50) + 8'(row[8:3]);
        virtual_address[q] <= 8'(column_group * 6'd50) + 8'(virtual_row[8:3]);
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) active |-> row[1:0] == 2'(q));
    assert property (@(posedge clk) disable iff (!rst_n) far_active |-> far_virtual_residue[1:0] == 2'((q + 2) % 4));
  end

  // decode reads by bank
  logic [DATA_BANKS-1:0]      decode_hit;
  logic [DATA_BANKS-1:0][7:0] decode_address;

  for (genvar b = 0; b < DATA_BANKS; b++) begin : g_decode_bank
    localparam int RESIDUE = b % 8;
    localparam int REAL_PHASE = RESIDUE % 4;
    localparam int VIRTUAL_PHASE = (RESIDUE + 2) % 4;
    localparam int INDEX = 2 * (b / 8) + RESIDUE / 4;

    assign bank_busy_far[b] = real_select_far[REAL_PHASE][INDEX] || virtual_select_far[VIRTUAL_PHASE][INDEX];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_busy_ahead[b] <= 1'b0;
      end else begin
        bank_busy_ahead[b] <= bank_busy_far[b];
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) bank_busy_ahead[b] == (real_select_next[REAL_PHASE][INDEX] || virtual_select_next[VIRTUAL_PHASE][INDEX]));
    assign decode_hit[b] = real_select[REAL_PHASE][INDEX] || virtual_select[VIRTUAL_PHASE][INDEX];
    assign decode_address[b] = real_select[REAL_PHASE][INDEX] ? real_address[REAL_PHASE] : virtual_address[VIRTUAL_PHASE];

    assert property (@(posedge clk) disable iff (!rst_n) !(real_select[REAL_PHASE][INDEX] && virtual_select[VIRTUAL_PHASE][INDEX]));
  end

  // ingress words
  logic          stage_valid;
  logic [2:0]    stage_tag;
  logic [3:0]    stage_column;
  logic [63:0]   stage_data;
  ring_row_t     stage_ring_row;
  logic          stage_move;

  logic [POOL-1:0]            pool_valid;
  logic [POOL-1:0][4:0]       pool_bank;
  logic [POOL-1:0][7:0]       pool_address;
  logic [POOL-1:0][63:0]      pool_data;
  logic [POOL-1:0][2:0]       pool_tag;
  logic [POOL-1:0]            pool_eligible;
  logic [POOL_COUNT-1:0]      pool_count;
  logic [POOL_COUNT-1:0]      pool_count_next;
  logic [POOL_COUNT-1:0]      pool_kept;
  logic [1:0][POOL_INDEX-1:0] pool_pick;
  logic [1:0]                 pool_found;
  logic [1:0]                 pool_take;
  logic [1:0]                 chosen_valid;
  logic [1:0][POOL_INDEX-1:0] chosen_index;
  logic [1:0][4:0]            chosen_bank;
  logic [1:0][POOL_INDEX-1:0] request_index;
  logic [POOL_INDEX-1:0]      removed_low;
  logic [POOL_INDEX-1:0]      removed_high;


  // a word is chosen three cycles before its access, so the write-back can avoid its bank, and it is always granted,
  // since ingress yields only to the decode reads and the write-back claims that the choice avoids
  for (genvar port = 0; port < 2; port++) begin : g_take
    assign pool_take[port] = write_port[port].valid;
  end

  assign pool_kept = pool_count - POOL_COUNT'(pool_take[0]) - POOL_COUNT'(pool_take[1]);
  assign stage_move = stage_valid && pool_kept < POOL_COUNT'(POOL);
  assign pool_count_next = pool_kept + POOL_COUNT'(stage_move);
  assign removed_low = pool_take[0] && (!pool_take[1] || request_index[0] < request_index[1]) ? request_index[0] : request_index[1];
  assign removed_high = pool_take[0] && pool_take[1] && request_index[0] < request_index[1] ? request_index[1] : request_index[0];

  function automatic logic [POOL_INDEX-1:0] after_removal(input logic [POOL_INDEX-1:0] index, input logic [1:0] take, input logic [1:0][POOL_INDEX-1:0] removed);
    return index - POOL_INDEX'(take[0] && removed[0] < index) - POOL_INDEX'(take[1] && removed[1] < index);
  endfunction

  // a word may go when its bank is free of decode reads and of the write-back's claim, and no older word waits for the
  // same bank
  always_comb begin
    for (int i = 0; i < POOL; i++) begin
      logic older_same_bank;
      logic in_flight;
      older_same_bank = 1'b0;
      for (int j = 0; j < i; j++) begin
        older_same_bank = older_same_bank || (pool_valid[j] && pool_bank[j] == pool_bank[i]);
      end
      in_flight = 1'b0;
      for (int port = 0; port < 2; port++) begin
        in_flight = in_flight || (chosen_valid[port] && chosen_index[port] == POOL_INDEX'(i));
        in_flight = in_flight || (write_port[port].valid && request_index[port] == POOL_INDEX'(i));
      end
      pool_eligible[i] = pool_valid[i] && !bank_busy_far[pool_bank[i]] && !writeback_claim[pool_bank[i]] && !older_same_bank
        && !in_flight;
    end
    pool_pick = '0;
    pool_found = '0;
    for (int i = POOL - 1; i >= 0; i--) begin
      if (pool_eligible[i]) begin
        pool_pick[0] = POOL_INDEX'(i);
        pool_found[0] = 1'b1;
      end
    end
    for (int i = 0; i < POOL; i++) begin
      if (pool_eligible[i]) begin
        pool_pick[1] = POOL_INDEX'(i);
      end
    end
    pool_found[1] = pool_found[0] && pool_pick[1] != pool_pick[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_tag <= '0;
      stage_ring_row <= '0;
      stage_column <= '0;
      stage_data <= '0;
      row_word_ready <= 1'b0;
    end else begin
      if (row_word_valid && row_word_ready) begin
        stage_valid <= 1'b1;
        stage_tag <= row_word_row[2:0];
        stage_ring_row <= row_mod400(row_word_row);
        stage_column <= row_word_column;
        stage_data <= row_word_data;
      end else if (stage_move) begin
        stage_valid <= 1'b0;
      end
      row_word_ready <= pool_count_next + POOL_COUNT'(stage_valid && !stage_move) + POOL_COUNT'(row_word_valid && row_word_ready) < POOL_COUNT'(POOL);
    end
  end

  // the pool stays packed in arrival order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_valid <= '0;
      pool_bank <= '0;
      pool_address <= '0;
      pool_data <= '0;
      pool_tag <= '0;
      pool_count <= '0;
    end else begin
      for (int i = 0; i < POOL; i++) begin
        int source;
        source = i;
        if (pool_take != 2'b00 && POOL_INDEX'(i) >= removed_low) begin
          source = pool_take == 2'b11 && 32'(i) + 1 >= 32'(removed_high) ? i + 2 : i + 1;
        end
        if (stage_move && POOL_COUNT'(i) == pool_kept) begin
          pool_valid[i] <= 1'b1;
          pool_bank[i] <= data_bank(stage_ring_row[2:0], stage_column);
          pool_address[i] <= data_address(stage_ring_row[8:3], stage_column);
          pool_data[i] <= stage_data;
          pool_tag[i] <= stage_tag;
        end else if (source >= POOL) begin
          pool_valid[i] <= 1'b0;
        end else if (source != i) begin
          pool_valid[i] <= pool_valid[source];
          pool_bank[i] <= pool_bank[source];
          pool_address[i] <= pool_address[source];
          pool_data[i] <= pool_data[source];
          pool_tag[i] <= pool_tag[source];
        end
      end
      pool_count <= pool_count_next;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_ingress_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chosen_valid[port] <= 1'b0;
        chosen_index[port] <= '0;
        chosen_bank[port] <= '0;
        write_port[port] <= '0;
        request_index[port] <= '0;
      end else begin
        chosen_valid[port] <= pool_found[port];
        chosen_index[port] <= after_removal(pool_pick[port], pool_take, request_index);
        chosen_bank[port] <= pool_bank[pool_pick[port]];
        write_port[port].valid <= chosen_valid[port];
        write_port[port].bank <= chosen_bank[port];
        write_port[port].address <= pool_address[chosen_index[port]];
        request_index[port] <= after_removal(chosen_index[port], pool_take, request_index);
      end
    end
  end

  // a bank claimed by the write-back gets no ingress request from the second cycle after the claim
  logic [1:0][DATA_BANKS-1:0] claim_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_history <= '0;
    end else begin
      claim_history <= {claim_history[0], writeback_claim};
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_claim_check
    assert property (@(posedge clk) disable iff (!rst_n) write_port[port].valid |-> !claim_history[1][write_port[port].bank]);
  end

  assign reserved_valid = chosen_valid;
  assign reserved_bank = chosen_bank;

  // flag clears, issued when the row's first word arrives
  logic [1:0] clear_pending;
  ring_row_t  clear_row;
  logic [2:0] clear_tag;
  logic       clear_half;
  logic       clear_free;
  logic       clear_start;
  logic       clear_clk;

  assign clear_free = !write_port[CLEAR_PORT].valid || write_grant[CLEAR_PORT];
  assign clear_half = !clear_pending[0];
  assign clear_start = row_word_valid && row_word_ready && row_word_column == 4'd0;

  fecd_clock_gate u_clear_clock_gate (
    .clk         (clk),
    .enable      (clear_start || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (!rst_n) begin
      clear_row <= '0;
      clear_tag <= '0;
    end else begin
      clear_row <= row_mod384(row_word_row);
      clear_tag <= row_word_row[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= '0;
      write_port[CLEAR_PORT] <= '0;
    end else begin
      if (clear_start) begin
        clear_pending <= 2'b11;
      end else if (clear_free && clear_pending != 2'b00) begin
        clear_pending[clear_half] <= 1'b0;
      end
      if (clear_free) begin
        write_port[CLEAR_PORT].valid <= clear_pending != 2'b00;
        write_port[CLEAR_PORT].bank <= flag_bank(clear_row, clear_half);
        write_port[CLEAR_PORT].address <= flag_address(clear_row, clear_half);
      end
    end
  end

  // egress reads, in request order
  logic [EGRESS_QUEUE-1:0]      queue_flag;
  logic [EGRESS_QUEUE-1:0][3:0] queue_column;
  ring_row_t [EGRESS_QUEUE-1:0] queue_data_row;
  ring_row_t [EGRESS_QUEUE-1:0] queue_flag_row;
  logic [1:0]                   queue_head;
  logic [1:0]                   queue_tail;
  logic [2:0]                   queue_count;
  logic                         queue_push;
  logic                         queue_pop;
  logic                         egress_free;

  assign egress_free = !read_port[EGRESS_PORT].valid || read_grant[EGRESS_PORT];
  assign queue_push = egress_read_valid && egress_read_ready;
  assign queue_pop = egress_free && queue_count != 3'd0;

  for (genvar slot = 0; slot < EGRESS_QUEUE; slot++) begin : g_egress_slot
    logic       slot_clk;
    logic       flag;
    logic [3:0] column;
    ring_row_t  data_row;
    ring_row_t  flag_row;

    fecd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (queue_push && queue_tail == 2'(slot) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        flag <= 1'b0;
        column <= '0;
        data_row <= '0;
        flag_row <= '0;
      end else begin
        flag <= egress_read_flag;
        column <= egress_read_column;
        data_row <= row_mod400(egress_read_row);
        flag_row <= row_mod384(egress_read_row);
      end
    end

    assign queue_flag[slot] = flag;
    assign queue_column[slot] = column;
    assign queue_data_row[slot] = data_row;
    assign queue_flag_row[slot] = flag_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      egress_read_ready <= 1'b0;
      read_port[EGRESS_PORT] <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      egress_read_ready <= queue_count + 3'(queue_push) < 3'(EGRESS_QUEUE - 1);
      if (egress_free) begin
        read_port[EGRESS_PORT].valid <= queue_pop;
        if (queue_flag[queue_head]) begin
          read_port[EGRESS_PORT].bank <= flag_bank(queue_flag_row[queue_head], queue_column[queue_head][0]);
          read_port[EGRESS_PORT].address <= flag_address(queue_flag_row[queue_head], queue_column[queue_head][0]);
        end else begin
          read_port[EGRESS_PORT].bank <= data_bank(queue_data_row[queue_head][2:0], queue_column[queue_head]);
          read_port[EGRESS_PORT].address <= data_address(queue_data_row[queue_head][8:3], queue_column[queue_head]);
        end
      end
    end
  end

  logic [1:0]      egress_return;
  logic [1:0][4:0] egress_return_bank;
  logic            egress_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_return <= '0;
      egress_return_bank <= '0;
      egress_data_valid <= 1'b0;
    end else begin
      egress_return <= {egress_return[0], read_grant[EGRESS_PORT]};
      egress_return_bank <= {egress_return_bank[0], read_port[EGRESS_PORT].bank};
      egress_data_valid <= egress_return[1];
    end
  end

  fecd_clock_gate u_egress_clock_gate (
    .clk         (clk),
    .enable      (egress_return[1] || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (egress_data_clk)
  );

  always_ff @(posedge egress_data_clk) begin
    if (!rst_n) begin
      egress_data <= '0;
    end else begin
      egress_data <= read_data[egress_return_bank[1]];
    end
  end

  // bank arbitration: decode reads, ingress, write-back, egress
  assign write_port[FLAG_PORT] = flag_request;
  assign write_port[WRITE_PORTS-1:4] = writeback_write;
  assign read_port[EGRESS_PORT-1:0] = writeback_read;

  logic [BANKS-1:0]                  fixed_taken;
  logic [BANKS-1:0]                  writeback_taken;
  logic [BANKS-1:0]                  writeback_granted;
  logic [BANKS-1:0][WRITE_PORTS-1:0] bank_write_grant;
  logic [BANKS-1:0][READ_PORTS-1:0]  bank_read_grant;
  logic [BANKS-1:0]                  bank_enable_next;
  logic [BANKS-1:0]                  bank_write_next;
  logic [BANKS-1:0][7:0]             bank_address_next;
  logic [DATA_BANKS-1:0][SOURCE_WIDTH-1:0] bank_source_next;
  logic [BANKS-1:DATA_BANKS]         flag_set_next;

  // decode reads, ingress words and clears never meet, and write-back requests that share a bank have yielded to
  // one another, so each request is checked only against the requesters above it
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fixed_taken[b] = b < DATA_BANKS ? decode_hit[b] : 1'b0;
      for (int p = 0; p < 3; p++) begin
        fixed_taken[b] = fixed_taken[b] || (write_port[p].valid && write_port[p].bank == 5'(b));
      end
      writeback_taken[b] = flag_request.valid && flag_request.bank == 5'(b);
      writeback_granted[b] = writeback_taken[b];
      for (int p = 0; p < WRITEBACK_PORTS; p++) begin
        writeback_taken[b] = writeback_taken[b] || (writeback_write[p].valid && writeback_write[p].bank == 5'(b));
        writeback_taken[b] = writeback_taken[b] || (writeback_read[p].valid && writeback_read[p].bank == 5'(b));
        writeback_granted[b] = writeback_granted[b] || (writeback_write[p].valid && !writeback_write_yield[p] && writeback_write[p].bank == 5'(b));
        writeback_granted[b] = writeback_granted[b] || (writeback_read[p].valid && !writeback_read_yield[p] && writeback_read[p].bank == 5'(b));
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < WRITE_PORTS; p++) begin
        bank_write_grant[b][p] = write_port[p].valid && write_port[p].bank == 5'(b);
        if (p == FLAG_PORT) begin
          bank_write_grant[b][p] = bank_write_grant[b][p] && !fixed_taken[b];
        end else if (p > FLAG_PORT) begin
          bank_write_grant[b][p] = bank_write_grant[b][p] && !writeback_write_yield[p - 4] && !fixed_taken[b];
        end
      end
      for (int p = 0; p < EGRESS_PORT; p++) begin
        bank_read_grant[b][p] = read_port[p].valid && read_port[p].bank == 5'(b) && !writeback_read_yield[p] && !fixed_taken[b];
      end
      bank_read_grant[b][EGRESS_PORT] = read_port[EGRESS_PORT].valid && read_port[EGRESS_PORT].bank == 5'(b) && !fixed_taken[b] && !writeback_taken[b];
      bank_write_next[b] = |bank_write_grant[b];
      bank_enable_next[b] = fixed_taken[b] || writeback_granted[b] || (read_port[EGRESS_PORT].valid && read_port[EGRESS_PORT].bank == 5'(b));
      bank_address_next[b] = b < DATA_BANKS && decode_hit[b] ? decode_address[b] : '0;
      for (int p = 0; p < WRITE_PORTS; p++) begin
        bank_address_next[b] = bank_address_next[b] | (bank_write_grant[b][p] ? write_port[p].address : 8'd0);
      end
      for (int p = 0; p < READ_PORTS; p++) begin
        bank_address_next[b] = bank_address_next[b] | (bank_read_grant[b][p] ? read_port[p].address : 8'd0);
      end
    end
    for (int b = DATA_BANKS; b < BANKS; b++) begin
      flag_set_next[b] = bank_write_grant[b][FLAG_PORT];
    end
    for (int b = 0; b < DATA_BANKS; b++) begin
      bank_source_next[b] = '0;
      for (int p = WRITE_PORTS - 1; p > FLAG_PORT; p--) begin
        bank_source_next[b] = bank_write_grant[b][p] ? SOURCE_WIDTH'(p - 2) : bank_source_next[b];
      end
      bank_source_next[b] = bank_write_grant[b][1] ? SOURCE_WIDTH'(1) : bank_source_next[b];
    end
  end

  always_comb begin
    write_grant = '0;
    read_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      write_grant = write_grant | bank_write_grant[b];
      read_grant = read_grant | bank_read_grant[b];
    end
  end

  assign flag_grant = write_grant[FLAG_PORT];
  assign writeback_write_grant = write_grant[WRITE_PORTS-1:4];
  assign writeback_read_grant = read_grant[EGRESS_PORT-1:0];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    if (b < DATA_BANKS) begin : g_data
      assert property (@(posedge clk) disable iff (!rst_n) $onehot0({decode_hit[b], bank_write_grant[b], bank_read_grant[b]}));
      assert property (@(posedge clk) disable iff (!rst_n) bank_enable_next[b] == (decode_hit[b] || |bank_write_grant[b] || |bank_read_grant[b]));
      assert property (@(posedge clk) disable iff (!rst_n) !bank_write_grant[b][CLEAR_PORT] && !bank_write_grant[b][FLAG_PORT]);
    end else begin : g_flag
      assert property (@(posedge clk) disable iff (!rst_n) $onehot0({bank_write_grant[b], bank_read_grant[b]}));
      assert property (@(posedge clk) disable iff (!rst_n) (bank_write_grant[b] & DATA_WRITE_PORTS) == '0);
    end
  end

  // write data, one bus for each write port that carries words, taken by a bank in its access cycle
  // the ingress word is taken from the pool a cycle after its request, while the pool still holds it
  logic [BUSES-1:0][63:0] write_bus;

  for (genvar port = 0; port < 2; port++) begin : g_ingress_bus
    logic bus_clk;

    fecd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_port[port].valid || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (bus_clk)
    );

    logic [63:0] word;

    always_ff @(posedge bus_clk) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= pool_data[request_index[port]];
      end
    end

    assign write_bus[port] = word;
  end

  for (genvar port = 0; port < WRITEBACK_PORTS; port++) begin : g_writeback_bus
    logic bus_clk;

    fecd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (writeback_write[port].valid || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (bus_clk)
    );

    logic [63:0] word;

    always_ff @(posedge bus_clk) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= writeback_write_data[port];
      end
    end

    assign write_bus[2 + port] = word;
  end

  // bank inputs, registered the cycle before the access
  logic [BANKS-1:0]            bank_enable;
  logic [BANKS-1:0]            bank_write;
  logic [BANKS-1:0][7:0]       bank_address;
  logic [BANKS-1:0][63:0]      bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_input
    logic input_clk;

    fecd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (bank_enable_next[b] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable[b] <= 1'b0;
      end else begin
        bank_enable[b] <= bank_enable_next[b];
      end
    end

    always_ff @(posedge input_clk) begin
      if (!rst_n) begin
        bank_write[b] <= 1'b0;
        bank_address[b] <= '0;
      end else begin
        bank_write[b] <= bank_write_next[b];
        bank_address[b] <= bank_address_next[b];
      end
    end

    if (b < DATA_BANKS) begin : g_data
      logic [SOURCE_WIDTH-1:0] source;
      logic                    write_cycle;

      always_ff @(posedge input_clk) begin
        if (!rst_n) begin
          source <= '0;
        end else begin
          source <= bank_source_next[b];
        end
      end

      // the write data is held at zero outside write cycles, so that the memory's data pins do not follow the buses
      assign write_cycle = bank_enable[b] && bank_write[b];
      assign bank_data[b] = write_cycle ? write_bus[source] : '0;
    end else begin : g_flag
      logic set;
      logic upper;

      // a flag write sets word A whole and word B below its unused top byte, and a clear writes zero
      always_ff @(posedge input_clk) begin
        if (!rst_n) begin
          set <= 1'b0;
          upper <= 1'b0;
        end else begin
          set <= flag_set_next[b];
          upper <= flag_set_next[b] && !flag_half;
        end
      end

      assign bank_data[b] = {{8{upper}}, {56{set}}};
    end
  end

  // a row completes only after its words and clears are written
  always_ff @(posedge clk) begin
    if (rst_n && row_accepted) begin
      assert (row_accepted_row == row_t'((int'(row_complete_row) + $countones(accepted_delay)) % ROW_COUNT));
    end
    if (rst_n && row_complete) begin
      for (int i = 0; i < POOL; i++) begin
        assert (!pool_valid[i] || pool_tag[i] != row_complete_row[2:0]);
      end
      assert (!stage_valid || stage_tag != row_complete_row[2:0]);
      assert (clear_pending == 2'b00 || clear_tag != row_complete_row[2:0]);
      assert (!write_port[CLEAR_PORT].valid || clear_tag != row_complete_row[2:0]);
    end
  end

  // memories
  fecd_sram u_bank_00 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[0]),
    .write       (bank_write[0]),
    .address     (bank_address[0]),
    .write_data  (bank_data[0]),
    .read_data   (read_data[0])
  );

  fecd_sram u_bank_01 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[1]),
    .write       (bank_write[1]),
    .address     (bank_address[1]),
    .write_data  (bank_data[1]),
    .read_data   (read_data[1])
  );

  fecd_sram u_bank_02 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[2]),
    .write       (bank_write[2]),
    .address     (bank_address[2]),
    .write_data  (bank_data[2]),
    .read_data   (read_data[2])
  );

  fecd_sram u_bank_03 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[3]),
    .write       (bank_write[3]),
    .address     (bank_address[3]),
    .write_data  (bank_data[3]),
    .read_data   (read_data[3])
  );

  fecd_sram u_bank_04 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[4]),
    .write       (bank_write[4]),
    .address     (bank_address[4]),
    .write_data  (bank_data[4]),
    .read_data   (read_data[4])
  );

  fecd_sram u_bank_05 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[5]),
    .write       (bank_write[5]),
    .address     (bank_address[5]),
    .write_data  (bank_data[5]),
    .read_data   (read_data[5])
  );

  fecd_sram u_bank_06 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[6]),
    .write       (bank_write[6]),
    .address     (bank_address[6]),
    .write_data  (bank_data[6]),
    .read_data   (read_data[6])
  );

  fecd_sram u_bank_07 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[7]),
    .write       (bank_write[7]),
    .address     (bank_address[7]),
    .write_data  (bank_data[7]),
    .read_data   (read_data[7])
  );

  fecd_sram u_bank_08 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[8]),
    .write       (bank_write[8]),
    .address     (bank_address[8]),
    .write_data  (bank_data[8]),
    .read_data   (read_data[8])
  );

  fecd_sram u_bank_09 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[9]),
    .write       (bank_write[9]),
    .address     (bank_address[9]),
    .write_data  (bank_data[9]),
    .read_data   (read_data[9])
  );

  fecd_sram u_bank_10 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[10]),
    .write       (bank_write[10]),
    .address     (bank_address[10]),
    .write_data  (bank_data[10]),
    .read_data   (read_data[10])
  );

  fecd_sram u_bank_11 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[11]),
    .write       (bank_write[11]),
    .address     (bank_address[11]),
    .write_data  (bank_data[11]),
    .read_data   (read_data[11])
  );

  fecd_sram u_bank_12 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[12]),
    .write       (bank_write[12]),
    .address     (bank_address[12]),
    .write_data  (bank_data[12]),
    .read_data   (read_data[12])
  );

  fecd_sram u_bank_13 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[13]),
    .write       (bank_write[13]),
    .address     (bank_address[13]),
    .write_data  (bank_data[13]),
    .read_data   (read_data[13])
  );

  fecd_sram u_bank_14 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[14]),
    .write       (bank_write[14]),
    .address     (bank_address[14]),
    .write_data  (bank_data[14]),
    .read_data   (read_data[14])
  );

  fecd_sram u_bank_15 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[15]),
    .write       (bank_write[15]),
    .address     (bank_address[15]),
    .write_data  (bank_data[15]),
    .read_data   (read_data[15])
  );

  fecd_sram u_bank_16 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[16]),
    .write       (bank_write[16]),
    .address     (bank_address[16]),
    .write_data  (bank_data[16]),
    .read_data   (read_data[16])
  );

  fecd_sram u_bank_17 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[17]),
    .write       (bank_write[17]),
    .address     (bank_address[17]),
    .write_data  (bank_data[17]),
    .read_data   (read_data[17])
  );

  fecd_sram u_bank_18 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[18]),
    .write       (bank_write[18]),
    .address     (bank_address[18]),
    .write_data  (bank_data[18]),
    .read_data   (read_data[18])
  );

  fecd_sram u_bank_19 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[19]),
    .write       (bank_write[19]),
    .address     (bank_address[19]),
    .write_data  (bank_data[19]),
    .read_data   (read_data[19])
  );

  fecd_sram u_bank_20 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[20]),
    .write       (bank_write[20]),
    .address     (bank_address[20]),
    .write_data  (bank_data[20]),
    .read_data   (read_data[20])
  );

  fecd_sram u_bank_21 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[21]),
    .write       (bank_write[21]),
    .address     (bank_address[21]),
    .write_data  (bank_data[21]),
    .read_data   (read_data[21])
  );

  fecd_sram u_bank_22 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[22]),
    .write       (bank_write[22]),
    .address     (bank_address[22]),
    .write_data  (bank_data[22]),
    .read_data   (read_data[22])
  );

  fecd_sram u_bank_23 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[23]),
    .write       (bank_write[23]),
    .address     (bank_address[23]),
    .write_data  (bank_data[23]),
    .read_data   (read_data[23])
  );

  fecd_sram u_flag_0 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[24]),
    .write       (bank_write[24]),
    .address     (bank_address[24]),
    .write_data  (bank_data[24]),
    .read_data   (read_data[24])
  );

  fecd_sram u_flag_1 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[25]),
    .write       (bank_write[25]),
    .address     (bank_address[25]),
    .write_data  (bank_data[25]),
    .read_data   (read_data[25])
  );

  fecd_sram u_flag_2 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_enable[26]),
    .write       (bank_write[26]),
    .address     (bank_address[26]),
    .write_data  (bank_data[26]),
    .read_data   (read_data[26])
  );

endmodule
