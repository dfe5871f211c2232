module fecd_egress_fifo (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        test_enable,
  output logic        core_run,
  input  logic        write,
  input  logic [63:0] write_data,
  output logic [4:0]  core_count,
  output logic        host_run,
  input  logic        read,
  output logic [63:0] read_data,
  output logic        empty
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] binary_to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] gray_to_binary(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  logic [1:0]  core_settle;
  logic        core_alive;
  logic        alive_echo;
  logic        core_fifo_rst_n;
  logic        staged;
  logic [63:0] staged_data;
  logic        store;
  logic [4:0]  write_pointer;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_core;
  logic [4:0]  read_pointer_core;
  logic        staged_clk;
  logic        pointer_clk;

  logic        host_fifo_rst_n;
  logic        fetch;
  logic [4:0]  read_pointer;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_host;
  logic [4:0]  write_pointer_host;

  logic [DEPTH-1:0] entry_clk;
  logic [63:0]      storage [DEPTH];

  // reset handshake
  // both pointers return to zero together when either domain resets alone. each side clears its pointers while it
  // does not run. the host runs while it sees core_alive, the core while core_alive comes back from the host, and after
  // a reset core_alive stays low until that echo falls, so the host clears its side first however short the reset.
  // pointers cross through one stage more than the run state, so a reader stops before it can see a torn pointer
  fecd_sync u_alive_echo (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (host_run),
    .sync_out (alive_echo)
  );

  // the echo is a sample taken after the reset from the second edge on
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_settle <= '0;
      core_alive <= 1'b0;
    end else begin
      core_settle <= {core_settle[0], 1'b1};
      if (core_settle[1] && !alive_echo) begin
        core_alive <= 1'b1;
      end
    end
  end

  assign core_run = core_alive && alive_echo;
  assign core_fifo_rst_n = rst_core_n && core_run;

  fecd_sync u_core_alive (
    .clk      (clk_host),
    .rst_n    (rst_host_n),
    .async_in (core_alive),
    .sync_out (host_run)
  );

  assign host_fifo_rst_n = rst_host_n && host_run;

  // write side
  // a word is staged in a register on its way in and already counts as held
  always_ff @(posedge clk_core) begin
    if (!core_fifo_rst_n) begin
      staged <= 1'b0;
    end else begin
      staged <= write;
    end
  end

  fecd_clock_gate u_staged_gate (
    .clk         (clk_core),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_data <= write_data;
  end

  assign store = staged && core_run;

  fecd_clock_gate u_pointer_gate (
    .clk         (clk_core),
    .enable      (store || !core_fifo_rst_n),
    .test_enable (test_enable),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!core_fifo_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer + 5'd1;
      write_gray <= binary_to_gray(write_pointer + 5'd1);
    end
  end

  fecd_sync #(.WIDTH(5)) u_read_sync (
    .clk      (clk_core),
    .rst_n    (core_fifo_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_core)
  );

  always_ff @(posedge clk_core) begin
    if (!core_fifo_rst_n) begin
      read_pointer_core <= '0;
    end else begin
      read_pointer_core <= gray_to_binary(read_gray_core);
    end
  end

  assign core_count = write_pointer - read_pointer_core + 5'(staged);

  // storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    fecd_clock_gate u_clock_gate (
      .clk         (clk_core),
      .enable      (store && write_pointer[3:0] == 4'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    logic [63:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= staged_data;
    end

    assign storage[entry] = word;
  end

  // read side
  assign fetch = read && host_run && !empty;

  fecd_sync #(.WIDTH(5)) u_write_sync (
    .clk      (clk_host),
    .rst_n    (host_fifo_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_host)
  );

  always_ff @(posedge clk_host) begin
    if (!host_fifo_rst_n) begin
      write_pointer_host <= '0;
    end else begin
      write_pointer_host <= gray_to_binary(write_gray_host);
    end
  end

  always_ff @(posedge clk_host) begin
    if (!host_fifo_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (fetch) begin
      read_pointer <= read_pointer + 5'd1;
      read_gray <= binary_to_gray(read_pointer + 5'd1);
    end
  end

  assign empty = write_pointer_host == read_pointer;
  assign read_data = storage[read_pointer[3:0]];

endmodule
