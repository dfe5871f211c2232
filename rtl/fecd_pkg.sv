package fecd_pkg;

  localparam int ROW_COUNT = 9600;
  localparam int COLUMNS = 15;
  localparam int DATA_BANKS = 24;
  localparam int BANKS = 27;
  localparam int FLIGHT_ENTRIES = 16;
  localparam int FINAL_DISTANCE = 370;

  typedef logic [13:0] row_t;
  typedef logic [8:0]  ring_row_t;

  typedef struct packed {
    logic        valid;
    logic [4:0]  bank;
    logic [7:0]  address;
  } bank_read_t;

  // write-back read ports, and as many write ports, two for each pair of engines
  function automatic int writeback_ports(input int engines);
    return 2 * ((engines + 1) / 2);
  endfunction

  // d(c), the row distance of virtual column c
  function automatic logic [7:0] column_offset(input logic [3:0] column);
    return 8'(18 + 12 * int'(column) - 4 * (int'(column) % 3));
  endfunction

  // s(c)
  function automatic logic [2:0] column_shift(input logic [3:0] column);
    return column >= 4'd9 ? 3'd4 : 3'd0;
  endfunction

  // row arithmetic modulo 9600
  function automatic row_t row_increment(input row_t row);
    return row == row_t'(ROW_COUNT - 1) ? '0 : row + 14'd1;
  endfunction

  function automatic row_t row_difference(input row_t minuend, input row_t subtrahend);
    return minuend >= subtrahend ? minuend - subtrahend : minuend + row_t'(ROW_COUNT) - subtrahend;
  endfunction

  // row modulo 400 and modulo 384, from a row modulo 9600
  function automatic ring_row_t row_mod400(input row_t row);
    logic [9:0] sixteens;
    sixteens = row[13:4];
    return {5'(sixteens % 10'd25), row[3:0]};
  endfunction

  function automatic ring_row_t row_mod384(input row_t row);
    return {2'(row[13:7] % 7'd3), row[6:0]};
  endfunction

  // arithmetic on rows modulo 400
  function automatic ring_row_t ring400_subtract(input ring_row_t row, input logic [8:0] amount);
    return row >= amount ? row - amount : row + 9'd400 - amount;
  endfunction

  function automatic ring_row_t ring400_distance(input ring_row_t newer, input ring_row_t older);
    return ring400_subtract(newer, older);
  endfunction

  // arithmetic on rows modulo 384
  function automatic ring_row_t ring384_add(input ring_row_t row, input logic [8:0] amount);
    logic [9:0] sum;
    sum = row + amount;
    return sum >= 10'd384 ? 9'(sum - 10'd384) : 9'(sum);
  endfunction

  function automatic ring_row_t ring384_subtract(input ring_row_t row, input logic [8:0] amount);
    return row >= amount ? row - amount : row + 9'd384 - amount;
  endfunction

  // bank map of data word (row, column), from the row modulo 8 and the row modulo 400 over 8
  function automatic logic [4:0] data_bank(input logic [2:0] row_residue, input logic [3:0] column);
    logic [2:0] residue;
    residue = row_residue + column_shift(column);
    return {2'(column % 4'd3), residue};
  endfunction

  function automatic logic [7:0] data_address(input logic [5:0] row_eighth, input logic [3:0] column);
    return 8'(50 * (int'(column) / 3)) + 8'(row_eighth);
  endfunction

  // flag map of flag word (row, half), from the row modulo 384
  function automatic logic [4:0] flag_bank(input ring_row_t row, input logic half);
    logic [9:0] word;
    word = {row, half};
    return 5'(DATA_BANKS) + 5'(word % 10'd3);
  endfunction

  function automatic logic [7:0] flag_address(input ring_row_t row, input logic half);
    logic [9:0] word;
    word = {row, half};
    return 8'(word / 10'd3);
  endfunction

  // difference of two rows modulo 400, between -399 and 399
  function automatic logic signed [9:0] ring400_difference(input ring_row_t minuend, input ring_row_t subtrahend);
    return signed'({1'b0, minuend}) - signed'({1'b0, subtrahend});
  endfunction

  // codewords at this difference share a word, and since their rows lie within 200 of each other, d - 400 stands for d
  function automatic logic shares_word(input logic signed [9:0] difference);
    logic hit;
    hit = difference == 10'sd0;
    for (int c = 0; c < COLUMNS; c++) begin
      hit = hit || difference == 10'(int'(column_offset(4'(c))));
      hit = hit || difference == 10'(-int'(column_offset(4'(c))));
      hit = hit || difference == 10'(int'(column_offset(4'(c))) - 400);
      hit = hit || difference == 10'(400 - int'(column_offset(4'(c))));
    end
    return hit;
  endfunction

  // a decode of the codeword at this difference below a row touches the row
  function automatic logic touches_row(input logic signed [9:0] difference);
    logic hit;
    hit = difference == 10'sd0;
    for (int c = 0; c < COLUMNS; c++) begin
      hit = hit || difference == 10'(-int'(column_offset(4'(c))));
      hit = hit || difference == 10'(400 - int'(column_offset(4'(c))));
    end
    return hit;
  endfunction

endpackage
