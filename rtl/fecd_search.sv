module fecd_search
  import fecd_gf_pkg::*;
#(
  parameter int TAG_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  load,
  input  logic [8:0][7:0]       locator,
  input  logic [7:0][7:0]       evaluator,
  input  logic [4:0]            length,
  input  logic [TAG_WIDTH-1:0]  load_tag,
  output logic                  search_valid,
  output logic [3:0]            search_column,
  output logic [63:0]           search_virtual_mask,
  output logic [63:0]           search_real_mask,
  output logic [TAG_WIDTH-1:0]  search_tag,
  output logic                  result_valid,
  output logic                  result_correctable,
  output logic [3:0]            result_symbols,
  output logic [TAG_WIDTH-1:0]  result_tag
);

  logic       searching;
  logic [3:0] column;
  logic       evaluated;
  logic [3:0] evaluated_column;
  logic       stage_clk;

  logic [8:0][7:0]      locator_column;
  logic [7:0][7:0]      evaluator_column;
  logic [4:0]           locator_length;
  logic [TAG_WIDTH-1:0] tag;
  logic [3:0]           degree;

  logic [15:0]          root;
  logic [15:0][7:0]     odd_value;
  logic [15:0][7:0]     evaluator_value;
  logic [4:0]           column_roots;
  logic [7:0]           root_count;
  logic [7:0]           root_total;
  logic                 correctable;

  // column sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searching <= 1'b0;
      column <= '0;
      evaluated <= 1'b0;
      evaluated_column <= '0;
      search_valid <= 1'b0;
      search_column <= '0;
      result_valid <= 1'b0;
    end else begin
      if (load) begin
        searching <= 1'b1;
        column <= '0;
      end else if (searching) begin
        searching <= column != 4'd14;
        column <= column + 4'd1;
      end
      evaluated <= searching;
      evaluated_column <= column;
      search_valid <= evaluated;
      search_column <= evaluated_column;
      result_valid <= evaluated && evaluated_column == 4'd14;
    end
  end

  fecd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load || searching || evaluated),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (load) begin
      locator_length <= length;
      tag <= load_tag;
    end
  end

  // step the coefficients to the next column
  for (genvar j = 0; j < 9; j++) begin : g_locator
    localparam logic [7:0] COLUMN_STEP = gf_power(8 * j);

    always_ff @(posedge stage_clk) begin
      locator_column[j] <= load ? locator[j] : gf_multiply(locator_column[j], COLUMN_STEP);
    end
  end

  // the evaluator is read as X^-16 Omega(X^-1), whose quotient by the odd part of the locator is the error value
  for (genvar i = 0; i < 8; i++) begin : g_evaluator
    localparam logic [7:0] COLUMN_STEP = gf_power(8 * (i + 16));

    always_ff @(posedge stage_clk) begin
      evaluator_column[i] <= load ? evaluator[i] : gf_multiply(evaluator_column[i], COLUMN_STEP);
    end
  end

  // chien search, virtual symbols first
  for (genvar p = 0; p < 16; p++) begin : g_position
    localparam int BASE_DEGREE = p < 8 ? 239 - p : 127 - p;

    logic [8:0][7:0] locator_term;
    logic [7:0][7:0] evaluator_term;
    logic [7:0]      even_sum;
    logic [7:0]      odd_sum;
    logic [7:0]      evaluator_sum;

    for (genvar j = 0; j < 9; j++) begin : g_locator_term
      localparam logic [7:0] WEIGHT = gf_power(-j * BASE_DEGREE);

      assign locator_term[j] = gf_multiply(locator_column[j], WEIGHT);
    end

    for (genvar i = 0; i < 8; i++) begin : g_evaluator_term
      localparam logic [7:0] WEIGHT = gf_power((239 - i) * BASE_DEGREE);

      assign evaluator_term[i] = gf_multiply(evaluator_column[i], WEIGHT);
    end

    always_comb begin
      even_sum = '0;
      odd_sum = '0;
      evaluator_sum = '0;
      for (int j = 0; j < 9; j += 2) begin
        even_sum = even_sum ^ locator_term[j];
      end
      for (int j = 1; j < 9; j += 2) begin
        odd_sum = odd_sum ^ locator_term[j];
      end
      for (int i = 0; i < 8; i++) begin
        evaluator_sum = evaluator_sum ^ evaluator_term[i];
      end
    end

    // the error value stage divides in the tower basis
    always_ff @(posedge stage_clk) begin
      root[p] <= even_sum == odd_sum;
      odd_value[p] <= linear_map(TO_TOWER, odd_sum);
      evaluator_value[p] <= linear_map(TO_TOWER, evaluator_sum);
    end
  end

  fecd_error_value u_error_value (
    .clk             (stage_clk),
    .root            (root),
    .evaluator_value (evaluator_value),
    .odd_value       (odd_value),
    .virtual_mask    (search_virtual_mask),
    .real_mask       (search_real_mask)
  );

  // root count
  always_comb begin
    column_roots = '0;
    for (int p = 0; p < 16; p++) begin
      column_roots = column_roots + 5'(root[p]);
    end
  end

  assign root_total = (evaluated_column == 4'd0 ? 8'd0 : root_count) + 8'(column_roots);

  // the column steps keep zero coefficients zero, so the degree holds through the search
  always_comb begin
    degree = '0;
    for (int j = 1; j < 9; j++) begin
      if (|locator_column[j]) begin
        degree = 4'(j);
      end
    end
  end

  // a length above 8 never equals the degree
  assign correctable = 5'(degree) == locator_length && root_total == 8'(degree);

  always_ff @(posedge stage_clk) begin
    root_count <= root_total;
    if (evaluated && evaluated_column == 4'd0) begin
      search_tag <= tag;
    end
    if (evaluated && evaluated_column == 4'd14) begin
      result_correctable <= correctable;
      result_symbols <= correctable ? degree : 4'd0;
    end
  end

  assign result_tag = search_tag;

endmodule
