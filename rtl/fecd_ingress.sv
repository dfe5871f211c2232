module fecd_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        ing_valid,
  input  logic        ing_last,
  input  logic [63:0] ing_data,
  output logic        ing_ready,
  output logic        row_word_valid,
  output logic [13:0] row_word_row,
  output logic [3:0]  row_word_column,
  output logic [63:0] row_word_data,
  input  logic        row_word_ready,
  output logic        row_accepted,
  output logic [13:0] row_accepted_row,
  input  logic        row_slot_free,
  output logic [7:0]  window,
  output logic [15:0] status_interval,
  output logic [15:0] dropped_packets
);

  localparam logic [13:0] LAST_ROW = 14'd9599;
  localparam logic [3:0]  LAST_COLUMN = 4'd14;
  localparam logic [3:0]  TYPE_ROW = 4'd1;
  localparam logic [3:0]  TYPE_CONFIGURATION = 4'd2;
  localparam logic [7:0]  ADDRESS_WINDOW = 8'h00;
  localparam logic [7:0]  ADDRESS_STATUS_INTERVAL = 8'h01;
  localparam logic [7:0]  WINDOW_MIN = 8'd4;
  localparam logic [7:0]  WINDOW_MAX = 8'd192;
  localparam logic [15:0] STATUS_INTERVAL_RESET = 16'd64;
  localparam int          QUEUE_DEPTH = 3;

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_COLUMN,
    DISCARD
  } parse_state_t;

  logic         ready;
  logic         accept;
  logic         port_valid;
  logic         port_last;
  logic [63:0]  port_data;
  logic [3:0]   port_type;

  parse_state_t state;
  parse_state_t state_next;
  logic [3:0]   column;
  logic [3:0]   column_next;
  logic         drop;
  logic         configuration_write;
  logic         push;

  logic [63:0]  queue_data [QUEUE_DEPTH];
  logic [3:0]   queue_column [QUEUE_DEPTH];
  logic [1:0]   queue_count;
  logic [1:0]   queue_count_next;
  logic [1:0]   write_slot;
  logic [1:0]   read_slot;
  logic         take;
  logic [2:0]   pending_next;

  logic [13:0]  write_row;
  logic [13:0]  accepted_row;
  logic [7:0]   window_value;
  logic         dropped_clk;
  logic         window_clk;
  logic         interval_clk;
  logic         write_row_clk;

  // port
  assign ing_ready = ready && rst_n;
  assign accept = ing_valid && ing_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_last <= 1'b0;
    end else begin
      port_valid <= accept;
      port_last <= ing_last;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= ing_data;
  end

  assign port_type = port_data[63:60];

  // packet parsing
  always_comb begin
    state_next = state;
    column_next = column;
    drop = 1'b0;
    configuration_write = 1'b0;
    push = 1'b0;
    if (port_valid) begin
      case (state)
        EXPECT_HEADER: begin
          if (port_type == TYPE_ROW && !port_last) begin
            state_next = EXPECT_COLUMN;
            column_next = '0;
          end else if (port_type == TYPE_CONFIGURATION && port_last) begin
            configuration_write = 1'b1;
          end else begin
            drop = 1'b1;
            if (!port_last) begin
              state_next = DISCARD;
            end
          end
        end
        EXPECT_COLUMN: begin
          push = port_last == (column == LAST_COLUMN);
          if (port_last) begin
            state_next = EXPECT_HEADER;
            drop = column != LAST_COLUMN;
          end else if (column == LAST_COLUMN) begin
            state_next = DISCARD;
            drop = 1'b1;
          end else begin
            column_next = column + 4'd1;
          end
        end
        default: begin
          if (port_last) begin
            state_next = EXPECT_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= EXPECT_HEADER;
      column <= '0;
    end else begin
      state <= state_next;
      column <= column_next;
    end
  end

  // the parse state already describes the word at the port, so the pulse comes in the cycle the last word is accepted
  assign row_accepted = accept && ing_last && state_next == EXPECT_COLUMN && column_next == LAST_COLUMN;
  assign row_accepted_row = accepted_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_row <= '0;
    end else if (row_accepted) begin
      accepted_row <= accepted_row == LAST_ROW ? '0 : accepted_row + 14'd1;
    end
  end

  // dropped packets
  fecd_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (drop || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (!rst_n) begin
      dropped_packets <= '0;
    end else begin
      dropped_packets <= dropped_packets + 16'd1;
    end
  end

  // configuration registers
  always_comb begin
    window_value = port_data[7:0];
    if (window_value < WINDOW_MIN) begin
      window_value = WINDOW_MIN;
    end else if (window_value > WINDOW_MAX) begin
      window_value = WINDOW_MAX;
    end
  end

  fecd_clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((configuration_write && port_data[59:52] == ADDRESS_WINDOW) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      window <= WINDOW_MAX;
    end else begin
      window <= window_value;
    end
  end

  fecd_clock_gate u_interval_gate (
    .clk         (clk),
    .enable      ((configuration_write && port_data[59:52] == ADDRESS_STATUS_INTERVAL) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (interval_clk)
  );

  always_ff @(posedge interval_clk) begin
    if (!rst_n) begin
      status_interval <= STATUS_INTERVAL_RESET;
    end else begin
      status_interval <= port_data[15:0];
    end
  end

  // row word queue
  // ing_ready is registered, so up to three words arrive after the buffer stalls and the queue holds them all
  assign take = row_word_valid && row_word_ready;
  assign queue_count_next = queue_count + 2'(push) - 2'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      queue_count <= queue_count_next;
      if (push) begin
        write_slot <= write_slot == 2'(QUEUE_DEPTH - 1) ? '0 : write_slot + 2'd1;
      end
      if (take) begin
        read_slot <= read_slot == 2'(QUEUE_DEPTH - 1) ? '0 : read_slot + 2'd1;
      end
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic        slot_clk;
    logic [63:0] data;
    logic [3:0]  data_column;

    fecd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && write_slot == 2'(slot)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= port_data;
      data_column <= column;
    end

    assign queue_data[slot] = data;
    assign queue_column[slot] = data_column;
  end

  assign row_word_valid = queue_count != '0;

  always_comb begin
    case (read_slot)
      2'd0: begin
        row_word_data = queue_data[0];
        row_word_column = queue_column[0];
      end
      2'd1: begin
        row_word_data = queue_data[1];
        row_word_column = queue_column[1];
      end
      default: begin
        row_word_data = queue_data[2];
        row_word_column = queue_column[2];
      end
    endcase
  end
  assign row_word_row = write_row;

  // only a well-formed row writes column 14, so the row number moves on with it and a dropped row's number is reused
  fecd_clock_gate u_write_row_gate (
    .clk         (clk),
    .enable      ((take && row_word_column == LAST_COLUMN) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (write_row_clk)
  );

  always_ff @(posedge write_row_clk) begin
    if (!rst_n) begin
      write_row <= '0;
    end else begin
      write_row <= write_row == LAST_ROW ? '0 : write_row + 14'd1;
    end
  end

  // ready
  assign pending_next = 3'(queue_count_next) + 3'(accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
    end else begin
      ready <= row_slot_free && pending_next < 3'(QUEUE_DEPTH);
    end
  end

endmodule
