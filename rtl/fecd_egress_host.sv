module fecd_egress_host (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        empty,
  input  logic [63:0] read_data,
  output logic        read,
  output logic        egr_valid,
  input  logic        egr_ready,
  output logic [63:0] egr_data,
  output logic        egr_last
);

  localparam logic [3:0] TYPE_ROW = 4'd1;
  localparam logic [3:0] LAST_ROW_WORD = 4'd13;
  localparam logic [3:0] LAST_STATUS_WORD = 4'd4;

  logic       output_valid;
  logic       output_free;
  logic       fill;
  logic       filling;
  logic       load;
  logic       last;
  logic [3:0] position;
  logic       row_packet;

  // word source
  // after a core reset the packet on the port is finished with zero words, whatever the restarted core offers meanwhile
  assign output_free = !output_valid || egr_ready;
  assign fill = filling || (!run && position != '0);
  assign read = output_free && !fill && run && !empty;
  assign load = output_free && (fill || read);
  assign last = position != '0 && position == (row_packet ? LAST_ROW_WORD : LAST_STATUS_WORD);

  // packet position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      row_packet <= 1'b0;
      filling <= 1'b0;
    end else begin
      if (load) begin
        position <= last ? '0 : position + 4'd1;
        if (position == '0) begin
          row_packet <= read_data[63:60] == TYPE_ROW;
        end
      end
      filling <= fill && !(load && last);
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      egr_last <= 1'b0;
    end else begin
      output_valid <= load || (output_valid && !egr_ready);
      if (load) begin
        egr_last <= last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      egr_data <= fill ? '0 : read_data;
    end
  end

  assign egr_valid = output_valid && rst_n;

endmodule
