module fecd_crossbar
  import fecd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic [3:0]                  lane_active,
  input  logic [3:0][5:0]             real_select,
  input  logic [3:0][5:0]             virtual_select,
  input  logic [DATA_BANKS-1:0][63:0] read_data,
  output logic [3:0][63:0]            real_word,
  output logic [3:0][63:0]            virtual_word
);

  // selects follow the read through the access cycle to the data cycle
  logic [3:0]      access_active;
  logic [3:0][5:0] access_real_select;
  logic [3:0][5:0] access_virtual_select;
  logic [3:0]      data_active;
  logic [3:0][5:0] data_real_select;
  logic [3:0][5:0] data_virtual_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_active <= '0;
      access_real_select <= '0;
      access_virtual_select <= '0;
      data_active <= '0;
      data_real_select <= '0;
      data_virtual_select <= '0;
    end else begin
      access_active <= lane_active;
      access_real_select <= real_select;
      access_virtual_select <= virtual_select;
      data_active <= access_active;
      data_real_select <= access_real_select;
      data_virtual_select <= access_virtual_select;
    end
  end

  // lane k of a phase reads column class k/2 at residue bit k%2
  for (genvar q = 0; q < 4; q++) begin : g_phase
    for (genvar v = 0; v < 2; v++) begin : g_lane
      localparam int BASE = v == 0 ? q : (q + 2) % 4;

      logic        lane_clk;
      logic [5:0]  select;
      logic [63:0] word;
      logic [63:0] lane_word;

      assign select = v == 0 ? data_real_select[q] : data_virtual_select[q];

      always_comb begin
        word = '0;
        for (int k = 0; k < 6; k++) begin
          word = word | (select[k] ? read_data[8 * (k / 2) + BASE + 4 * (k % 2)] : 64'd0);
        end
      end

      fecd_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (data_active[q] || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        if (!rst_n) begin
          lane_word <= '0;
        end else begin
          lane_word <= word;
        end
      end

      if (v == 0) begin : g_real
        assign real_word[q] = lane_word;
      end else begin : g_virtual
        assign virtual_word[q] = lane_word;
      end
    end
  end

endmodule
