package fecd_gf_pkg;

  // x^8 + x^4 + x^3 + x^2 + 1 without its top term
  localparam logic [7:0] FIELD_REMAINDER = 8'h1d;

  // the multiples of a are formed first, so multipliers that share a share them too
  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] multiple;
    logic [7:0] product;
    multiple = a;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (multiple & {8{b[i]}});
      multiple = {multiple[6:0], 1'b0} ^ (FIELD_REMAINDER & {8{multiple[7]}});
    end
    return product;
  endfunction

  // alpha to any integer power
  function automatic logic [7:0] gf_power(input int exponent);
    logic [7:0] value;
    int reduced;
    value = 8'd1;
    reduced = ((exponent % 255) + 255) % 255;
    for (int i = 0; i < reduced; i++) begin
      value = gf_multiply(value, 8'd2);
    end
    return value;
  endfunction

  // subfield over x^4 + x + 1
  function automatic logic [3:0] gf16_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] multiple;
    logic [3:0] product;
    multiple = a;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      product = product ^ (multiple & {4{b[i]}});
      multiple = {multiple[2:0], 1'b0} ^ (4'b0011 & {4{multiple[3]}});
    end
    return product;
  endfunction

  // a^14, the squares being linear
  function automatic logic [3:0] gf16_inverse(input logic [3:0] a);
    logic [3:0] square;
    logic [3:0] fourth;
    square = gf16_multiply(a, a);
    fourth = gf16_multiply(square, square);
    return gf16_multiply(gf16_multiply(square, fourth), gf16_multiply(fourth, fourth));
  endfunction

  function automatic logic [7:0] linear_map(input logic [7:0][7:0] columns, input logic [7:0] a);
    logic [7:0] image;
    image = '0;
    for (int j = 0; j < 8; j++) begin
      image = image ^ (columns[j] & {8{a[j]}});
    end
    return image;
  endfunction

  // the tower field is GF(2^4)[y] / (y^2 + y + TOWER_CONSTANT) over x^4 + x + 1
  localparam logic [3:0] TOWER_CONSTANT = 4'd15;

  // columns are the images of the tower's unit vectors. A root of x^4 + x + 1 spans the subfield and a root of the quadratic stands for y.
  function automatic logic [7:0][7:0] tower_basis();
    logic [7:0]      subfield_root;
    logic [7:0]      constant_image;
    logic [7:0]      quadratic_root;
    logic [7:0]      power;
    logic [7:0][7:0] columns;
    subfield_root = '0;
    for (int b = 255; b > 0; b--) begin
      power = gf_multiply(gf_multiply(8'(b), 8'(b)), gf_multiply(8'(b), 8'(b)));
      if ((power ^ 8'(b)) == 8'd1) begin
        subfield_root = 8'(b);
      end
    end
    power = 8'd1;
    for (int j = 0; j < 4; j++) begin
      columns[j] = power;
      power = gf_multiply(power, subfield_root);
    end
    constant_image = '0;
    for (int j = 0; j < 4; j++) begin
      constant_image = constant_image ^ (columns[j] & {8{TOWER_CONSTANT[j]}});
    end
    quadratic_root = '0;
    for (int b = 255; b > 0; b--) begin
      if ((gf_multiply(8'(b), 8'(b)) ^ 8'(b)) == constant_image) begin
        quadratic_root = 8'(b);
      end
    end
    for (int j = 4; j < 8; j++) begin
      columns[j] = gf_multiply(quadratic_root, columns[j - 4]);
    end
    return columns;
  endfunction

  function automatic logic [7:0][7:0] inverse_basis(input logic [7:0][7:0] columns);
    logic [7:0][7:0] inverse;
    inverse = '0;
    for (int v = 0; v < 256; v++) begin
      for (int j = 0; j < 8; j++) begin
        if (linear_map(columns, 8'(v)) == 8'(1 << j)) begin
          inverse[j] = 8'(v);
        end
      end
    end
    return inverse;
  endfunction

  localparam logic [7:0][7:0] FROM_TOWER = tower_basis();
  localparam logic [7:0][7:0] TO_TOWER = inverse_basis(FROM_TOWER);

  // three GF(2^4) products
  function automatic logic [7:0] tower_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [3:0] high_product;
    logic [3:0] low_product;
    logic [3:0] sum_product;
    high_product = gf16_multiply(a[7:4], b[7:4]);
    low_product = gf16_multiply(a[3:0], b[3:0]);
    sum_product = gf16_multiply(a[7:4] ^ a[3:0], b[7:4] ^ b[3:0]);
    return {sum_product ^ low_product, low_product ^ gf16_multiply(high_product, TOWER_CONSTANT)};
  endfunction

  // the inverse of the norm in GF(2^4) gives the whole inverse, and zero maps to zero
  function automatic logic [7:0] tower_inverse(input logic [7:0] a);
    logic [3:0] norm;
    logic [3:0] norm_inverse;
    norm = gf16_multiply(gf16_multiply(a[7:4], a[7:4]), TOWER_CONSTANT) ^ gf16_multiply(a[7:4], a[3:0]) ^ gf16_multiply(a[3:0], a[3:0]);
    norm_inverse = gf16_inverse(norm);
    return {gf16_multiply(a[7:4], norm_inverse), gf16_multiply(a[7:4] ^ a[3:0], norm_inverse)};
  endfunction

endpackage
