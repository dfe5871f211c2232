module fecd_engine #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  start,
  input  logic [TAG_WIDTH-1:0]  start_tag,
  input  logic [63:0]           virtual_word,
  input  logic [63:0]           real_word,
  output logic                  clean_valid,
  output logic                  clean,
  output logic [TAG_WIDTH-1:0]  clean_tag,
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

  logic [15:0][7:0]     syndrome;
  logic                 locator_done;
  logic [8:0][7:0]      locator;
  logic [7:0][7:0]      evaluator;
  logic [4:0]           length;
  logic [TAG_WIDTH-1:0] locator_tag;

  fecd_syndrome #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_syndrome (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .start          (start),
    .start_tag      (start_tag),
    .virtual_word   (virtual_word),
    .real_word      (real_word),
    .syndrome_valid (clean_valid),
    .clean          (clean),
    .syndrome       (syndrome),
    .tag            (clean_tag)
  );

  fecd_berlekamp #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_berlekamp (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .load        (clean_valid && !clean),
    .syndrome    (syndrome),
    .load_tag    (clean_tag),
    .done        (locator_done),
    .locator     (locator),
    .evaluator   (evaluator),
    .length      (length),
    .tag         (locator_tag)
  );

  fecd_search #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_search (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .load                (locator_done),
    .locator             (locator),
    .evaluator           (evaluator),
    .length              (length),
    .load_tag            (locator_tag),
    .search_valid        (search_valid),
    .search_column       (search_column),
    .search_virtual_mask (search_virtual_mask),
    .search_real_mask    (search_real_mask),
    .search_tag          (search_tag),
    .result_valid        (result_valid),
    .result_correctable  (result_correctable),
    .result_symbols      (result_symbols),
    .result_tag          (result_tag)
  );

endmodule
