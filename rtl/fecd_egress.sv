module fecd_egress (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        test_enable,
  input  logic [13:0] final_row,
  output logic        egress_read_valid,
  output logic        egress_read_flag,
  output logic [13:0] egress_read_row,
  output logic [3:0]  egress_read_column,
  input  logic        egress_read_ready,
  input  logic        egress_data_valid,
  input  logic [63:0] egress_data,
  output logic [13:0] sent_row,
  input  logic [31:0] count_started,
  input  logic [31:0] count_clean,
  input  logic [31:0] count_corrected,
  input  logic [31:0] count_symbols,
  input  logic [31:0] count_miscorrected,
  input  logic [31:0] count_uncorrectable,
  input  logic [31:0] count_stalls,
  input  logic [15:0] count_dropped,
  input  logic [7:0]  window,
  input  logic [15:0] status_interval,
  output logic        egr_valid,
  input  logic        egr_ready,
  output logic [63:0] egr_data,
  output logic        egr_last
);

  localparam int          SPAN = 179;
  localparam int          DEPTH = 16;
  localparam logic [13:0] LAST_ROW = 14'd9599;
  localparam logic [14:0] ROWS = 15'd9600;
  localparam logic [3:0]  LAST_TAP = 4'd15;
  localparam logic [3:0]  FIRST_HALF_B_TAP = 4'd9;
  localparam logic [3:0]  LAST_COLUMN = 4'd12;
  localparam logic [2:0]  LAST_STATUS_WORD = 3'd4;
  localparam logic [4:0]  WARM_ROWS = 5'd20;
  localparam logic [3:0]  TYPE_ROW = 4'd1;
  localparam logic [3:0]  TYPE_STATUS = 4'd2;

  // the clean bits of rows m to m + 178 are fixed once row m is final, since codeword m + 178 has left the window.
  // kept in clean_rows, they cut the flag reads to one a row after the first 20 rows, so a row costs 14 requests.
  // tap 0 is row m and tap 1 + c is row m + d(c). tap t is read for the n-th row after reset only while n is below
  // the distance to tap t + 1, since a row before read it otherwise
  function automatic logic [7:0] tap_offset(input logic [3:0] tap);
    case (tap)
      4'd0:    return 8'd0;
      4'd1:    return 8'd18;
      4'd2:    return 8'd26;
      4'd3:    return 8'd34;
      4'd4:    return 8'd54;
      4'd5:    return 8'd62;
      4'd6:    return 8'd70;
      4'd7:    return 8'd90;
      4'd8:    return 8'd98;
      4'd9:    return 8'd106;
      4'd10:   return 8'd126;
      4'd11:   return 8'd134;
      4'd12:   return 8'd142;
      4'd13:   return 8'd162;
      4'd14:   return 8'd170;
      default: return 8'd178;
    endcase
  endfunction

  function automatic int tap_at(input int position);
    for (int tap = 0; tap < 16; tap++) begin
      if (int'(tap_offset(4'(tap))) == position) begin
        return tap;
      end
    end
    return 16;
  endfunction

  function automatic logic [3:0] first_tap(input logic [4:0] warm);
    if (warm < 5'd18) begin
      return 4'd0;
    end else if (warm < WARM_ROWS) begin
      return 4'd3;
    end
    return LAST_TAP;
  endfunction

  function automatic logic [3:0] next_tap(input logic [4:0] warm, input logic [3:0] tap);
    return warm < 5'd8 ? tap + 4'd1 : tap + 4'd3;
  endfunction

  function automatic logic [13:0] next_row(input logic [13:0] row);
    return row == LAST_ROW ? '0 : row + 14'd1;
  endfunction

  function automatic logic status_due(input logic [15:0] rows, input logic [15:0] interval);
    return interval != '0 && rows >= interval;
  endfunction

  typedef enum logic [2:0] {
    DRAIN,
    CHECK,
    OPEN,
    FLAGS,
    DATA,
    STATUS
  } request_state_t;

  logic           core_run;
  logic [4:0]     core_count;
  logic           fifo_write;
  logic [63:0]    fifo_data;
  logic           host_run;
  logic           host_read;
  logic [63:0]    host_data;
  logic           host_empty;

  request_state_t request_state;
  logic [13:0]    request_row;
  logic [4:0]     request_warm;
  logic [4:0]     request_warm_next;
  logic [3:0]     request_tap;
  logic [7:0]     request_offset;
  logic [3:0]     request_column;
  logic [15:0]    request_count;
  logic [15:0]    request_count_next;
  logic [15:0]    request_count_after;
  logic [15:0]    row_interval;
  logic           due_now;
  logic           due_after_row;
  logic           load_free;
  logic           taken;
  logic [13:0]    final_row_seen;
  logic           row_final;
  logic           space;
  logic           reserve;
  logic [14:0]    tap_sum;
  logic [13:0]    tap_row;
  logic [4:0]     reserved;
  logic [6:0]     outstanding;
  logic           request_row_end;
  logic           request_row_clk;
  logic           request_count_clk;

  logic           return_valid;
  logic [63:0]    return_data;
  logic           discard;
  logic           writer_data;
  logic [3:0]     writer_tap;
  logic [3:0]     writer_column;
  logic           writer_last;
  logic           header_write;
  logic           data_write;
  logic           row_done;
  logic [14:0]    confirmed;
  logic [63:0]    row_header;
  logic [SPAN-1:0] clean_rows;
  logic [SPAN-1:0] clean_shifted;
  logic           tap_write;
  logic           shift_clk;
  logic           tap_clk;
  logic [15:0]    sent_sequence;
  logic [15:0]    sent_count;
  logic [4:0]     sent_warm;
  logic [4:0]     sent_warm_next;
  logic           sent_clk;
  logic           sent_count_clk;
  logic           return_clk;

  logic           status_active;
  logic           status_write;
  logic           status_done;
  logic [2:0]     status_word;
  logic           sample_clk;
  logic [31:0]    sample_started;
  logic [31:0]    sample_clean;
  logic [31:0]    sample_corrected;
  logic [31:0]    sample_symbols;
  logic [31:0]    sample_miscorrected;
  logic [31:0]    sample_uncorrectable;
  logic [31:0]    sample_stalls;
  logic [15:0]    sample_dropped;

  // request issue
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      final_row_seen <= '0;
    end else begin
      final_row_seen <= final_row;
    end
  end

  assign load_free = !egress_read_valid || egress_read_ready;
  assign taken = egress_read_valid && egress_read_ready;
  assign row_final = request_row != final_row_seen;
  assign request_count_next = request_count == '1 ? request_count : request_count + 16'd1;
  assign request_warm_next = request_warm == WARM_ROWS ? request_warm : request_warm + 5'd1;
  // request_offset follows request_tap, so the row adder starts from a register
  assign tap_sum = 15'(request_row) + 15'(request_offset);
  assign tap_row = tap_sum >= ROWS ? 14'(tap_sum - ROWS) : tap_sum[13:0];

  // the status decisions are registered, since the count moves only at the end of a row. a row takes STATUS_INTERVAL
  // as it opens, so a new value applies from the next row packet that starts
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      row_interval <= '0;
      request_count_after <= '0;
      due_now <= 1'b0;
      due_after_row <= 1'b0;
    end else begin
      if (request_state == OPEN) begin
        row_interval <= status_interval;
      end
      request_count_after <= request_count_next;
      due_now <= status_due(request_count, status_interval);
      due_after_row <= status_due(request_count_after, row_interval);
    end
  end

  always_comb begin
    reserve = 1'b0;
    case (request_state)
      OPEN:    reserve = core_run && load_free && row_final && space;
      DATA:    reserve = core_run && load_free && space;
      default: reserve = 1'b0;
    endcase
  end

  // request state
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      request_state <= DRAIN;
      request_tap <= '0;
      request_offset <= '0;
      request_column <= '0;
      egress_read_valid <= 1'b0;
      egress_read_flag <= 1'b0;
      egress_read_row <= '0;
      egress_read_column <= '0;
    end else if (!core_run || request_state == DRAIN) begin
      // a host reset abandons the requests not yet taken and restarts from the row that has not left egress
      request_state <= core_run && outstanding == '0 ? CHECK : DRAIN;
      egress_read_valid <= 1'b0;
    end else begin
      if (taken) begin
        egress_read_valid <= 1'b0;
      end
      case (request_state)
        CHECK: begin
          request_tap <= first_tap(request_warm);
          request_offset <= tap_offset(first_tap(request_warm));
          request_state <= due_now ? STATUS : OPEN;
        end
        OPEN: begin
          if (reserve) begin
            egress_read_valid <= 1'b1;
            egress_read_flag <= 1'b1;
            egress_read_row <= tap_row;
            egress_read_column <= 4'(request_tap >= FIRST_HALF_B_TAP);
            request_tap <= next_tap(request_warm, request_tap);
            request_offset <= tap_offset(next_tap(request_warm, request_tap));
            request_column <= '0;
            request_state <= request_tap == LAST_TAP ? DATA : FLAGS;
          end
        end
        FLAGS: begin
          if (load_free) begin
            egress_read_valid <= 1'b1;
            egress_read_flag <= 1'b1;
            egress_read_row <= tap_row;
            egress_read_column <= 4'(request_tap >= FIRST_HALF_B_TAP);
            request_tap <= next_tap(request_warm, request_tap);
            request_offset <= tap_offset(next_tap(request_warm, request_tap));
            if (request_tap == LAST_TAP) begin
              request_state <= DATA;
            end
          end
        end
        DATA: begin
          if (reserve) begin
            egress_read_valid <= 1'b1;
            egress_read_flag <= 1'b0;
            egress_read_row <= request_row;
            egress_read_column <= request_column;
            request_column <= request_column + 4'd1;
            if (request_column == LAST_COLUMN) begin
              request_tap <= first_tap(request_warm_next);
              request_offset <= tap_offset(first_tap(request_warm_next));
              request_state <= due_after_row ? STATUS : OPEN;
            end
          end
        end
        STATUS: begin
          if (status_done) begin
            request_tap <= first_tap(request_warm);
            request_offset <= tap_offset(first_tap(request_warm));
            request_state <= OPEN;
          end
        end
        default: begin
          request_state <= DRAIN;
        end
      endcase
    end
  end

  // row, warm-up and row count of the requests on clocks that run only as a row ends or the requests restart
  assign request_row_end = request_state == DATA && reserve && request_column == LAST_COLUMN;

  fecd_clock_gate u_request_row_gate (
    .clk         (clk_core),
    .enable      (discard || request_row_end || !rst_core_n),
    .test_enable (test_enable),
    .gated_clk   (request_row_clk)
  );

  always_ff @(posedge request_row_clk) begin
    if (!rst_core_n) begin
      request_row <= '0;
      request_warm <= '0;
    end else if (discard) begin
      request_row <= sent_row;
      request_warm <= sent_warm;
    end else begin
      request_row <= next_row(request_row);
      request_warm <= request_warm_next;
    end
  end

  fecd_clock_gate u_request_count_gate (
    .clk         (clk_core),
    .enable      (discard || request_row_end || status_done || !rst_core_n),
    .test_enable (test_enable),
    .gated_clk   (request_count_clk)
  );

  always_ff @(posedge request_count_clk) begin
    if (!rst_core_n) begin
      request_count <= '0;
    end else if (discard) begin
      request_count <= sent_count;
    end else if (status_done) begin
      request_count <= '0;
    end else begin
      request_count <= request_count_next;
    end
  end

  // credits
  // returned words cannot wait, so every header and data word has its FIFO entry reserved first. space is registered
  // and asks for two free entries, since one may still be taken in the cycle it is read
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      space <= 1'b0;
    end else begin
      space <= 6'(core_count) + 6'(reserved) < 6'(DEPTH - 1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !core_run || request_state == DRAIN) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 5'(reserve) - 5'(header_write || data_write);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 7'(taken) - 7'(return_valid);
    end
  end

  // returned words
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= egress_data_valid;
    end
  end

  // the buffer changes egress_data only with a returned word, so the copy is clocked only then
  fecd_clock_gate u_return_gate (
    .clk         (clk_core),
    .enable      (egress_data_valid),
    .test_enable (test_enable),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= egress_data;
  end

  assign discard = !core_run || request_state == DRAIN;
  assign header_write = return_valid && !discard && !writer_data && writer_tap == LAST_TAP;
  assign data_write = return_valid && !discard && writer_data;
  assign row_done = data_write && writer_last;
  assign sent_warm_next = sent_warm == WARM_ROWS ? sent_warm : sent_warm + 5'd1;

  // writer
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      writer_data <= 1'b0;
      writer_tap <= '0;
      writer_column <= '0;
      writer_last <= 1'b0;
    end else if (discard) begin
      writer_data <= 1'b0;
      writer_tap <= first_tap(sent_warm);
      writer_column <= '0;
      writer_last <= 1'b0;
    end else begin
      if (tap_write) begin
        if (writer_tap == LAST_TAP) begin
          writer_data <= 1'b1;
          writer_column <= '0;
        end else begin
          writer_tap <= next_tap(sent_warm, writer_tap);
        end
      end
      if (data_write) begin
        writer_column <= writer_column + 4'd1;
        writer_last <= writer_column == LAST_COLUMN - 4'd1;
      end
      if (row_done) begin
        writer_data <= 1'b0;
        writer_tap <= first_tap(sent_warm_next);
      end
    end
  end

  // rows sent, on clocks that run only as a row or a status packet is done
  fecd_clock_gate u_sent_gate (
    .clk         (clk_core),
    .enable      (row_done || !rst_core_n),
    .test_enable (test_enable),
    .gated_clk   (sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    if (!rst_core_n) begin
      sent_row <= '0;
      sent_sequence <= '0;
      sent_warm <= '0;
    end else begin
      sent_row <= next_row(sent_row);
      sent_sequence <= sent_sequence + 16'd1;
      sent_warm <= sent_warm_next;
    end
  end

  fecd_clock_gate u_sent_count_gate (
    .clk         (clk_core),
    .enable      (row_done || status_done || !rst_core_n),
    .test_enable (test_enable),
    .gated_clk   (sent_count_clk)
  );

  always_ff @(posedge sent_count_clk) begin
    if (!rst_core_n || status_done) begin
      sent_count <= '0;
    end else begin
      sent_count <= sent_count == '1 ? sent_count : sent_count + 16'd1;
    end
  end

  // clean bits of rows m to m + 178
  // only the sixteen taps are written, so the other positions shift on a gated clock with no select. a row's flag
  // words are only cleared or set whole, so bit 0 of either word stands for the row
  assign tap_write = return_valid && !discard && !writer_data;
  assign clean_shifted = {1'b0, clean_rows[SPAN-1:1]};

  fecd_clock_gate u_shift_gate (
    .clk         (clk_core),
    .enable      (row_done),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  fecd_clock_gate u_tap_gate (
    .clk         (clk_core),
    .enable      (row_done || tap_write),
    .test_enable (test_enable),
    .gated_clk   (tap_clk)
  );

  for (genvar position = 0; position < SPAN; position++) begin : g_clean
    localparam int TAP = tap_at(position);

    logic clean;

    if (TAP < 16) begin : g_tap
      always_ff @(posedge tap_clk) begin
        if (row_done) begin
          clean <= clean_shifted[position];
        end else if (writer_tap == 4'(TAP)) begin
          clean <= return_data[0];
        end
      end
    end else begin : g_shift
      always_ff @(posedge shift_clk) begin
        clean <= clean_shifted[position];
      end
    end

    assign clean_rows[position] = clean;
  end

  // row header
  always_comb begin
    for (int column = 0; column < 14; column++) begin
      confirmed[column] = clean_rows[0] || clean_rows[tap_offset(4'(column + 1))];
    end
    confirmed[14] = clean_rows[0] || return_data[0];
  end

  assign row_header = {TYPE_ROW, confirmed, 29'd0, sent_sequence};

  // status packet
  // it starts once every request has returned, so its five words never meet a returned word at the FIFO
  assign status_active = request_state == STATUS && !discard && outstanding == '0 && !egress_read_valid;
  assign status_write = status_active && space;
  assign status_done = status_write && status_word == LAST_STATUS_WORD;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || discard) begin
      status_word <= '0;
    end else if (status_write) begin
      status_word <= status_done ? '0 : status_word + 3'd1;
    end
  end

  // counter samples
  fecd_clock_gate u_sample_gate (
    .clk         (clk_core),
    .enable      (status_write && status_word == '0),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_started <= count_started;
    sample_clean <= count_clean;
    sample_corrected <= count_corrected;
    sample_symbols <= count_symbols;
    sample_miscorrected <= count_miscorrected;
    sample_uncorrectable <= count_uncorrectable;
    sample_stalls <= count_stalls;
    sample_dropped <= count_dropped;
  end

  // FIFO write
  always_comb begin
    fifo_write = header_write || data_write || status_write;
    if (status_active) begin
      case (status_word)
        3'd0:    fifo_data = {TYPE_STATUS, 20'd0, window, status_interval, sent_sequence};
        3'd1:    fifo_data = {sample_clean, sample_started};
        3'd2:    fifo_data = {sample_symbols, sample_corrected};
        3'd3:    fifo_data = {sample_uncorrectable, sample_miscorrected};
        default: fifo_data = {16'd0, sample_dropped, sample_stalls};
      endcase
    end else if (writer_data) begin
      fifo_data = return_data;
    end else begin
      fifo_data = row_header;
    end
  end

  // crossing and host port
  fecd_egress_fifo u_fifo (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_host    (clk_host),
    .rst_host_n  (rst_host_n),
    .test_enable (test_enable),
    .core_run    (core_run),
    .write       (fifo_write),
    .write_data  (fifo_data),
    .core_count  (core_count),
    .host_run    (host_run),
    .read        (host_read),
    .read_data   (host_data),
    .empty       (host_empty)
  );

  fecd_egress_host u_host (
    .clk       (clk_host),
    .rst_n     (rst_host_n),
    .run       (host_run),
    .empty     (host_empty),
    .read_data (host_data),
    .read      (host_read),
    .egr_valid (egr_valid),
    .egr_ready (egr_ready),
    .egr_data  (egr_data),
    .egr_last  (egr_last)
  );

endmodule
