`timescale 1ns / 1ps

module thames_fecd_stall_tb #(
  parameter int ENGINES = 2
);

  localparam int MAX_WORDS = 262144;
  localparam int SETTINGS = 4;
  localparam int ROW_WORDS = 14;
  localparam int STATUS_WORDS = 5;
  localparam int RESET_CYCLES = 6;
  localparam int QUIET_CYCLES = 600;
  localparam real CORE_PERIOD = 0.714;
  localparam real HOST_PERIOD = 1.0;
  localparam real HOST_OFFSET = 0.123;
  localparam real RESET_PHASE = 0.37;

  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_host_n = 1'b0;
  logic ing_valid = 1'b0;
  logic ing_ready;
  logic [63:0] ing_data = '0;
  logic ing_last = 1'b0;
  logic egr_valid;
  logic egr_ready = 1'b0;
  logic [63:0] egr_data;
  logic egr_last;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  thames_fecd #(
    .ENGINES (ENGINES)
  ) dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_data   (ing_data),
    .ing_last   (ing_last),
    .clk_host   (clk_host),
    .rst_host_n (rst_host_n),
    .egr_valid  (egr_valid),
    .egr_ready  (egr_ready),
    .egr_data   (egr_data),
    .egr_last   (egr_last),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // load
  string load_folder = "";
  logic [31:0] settings [SETTINGS + 1];
  logic [67:0] words [MAX_WORDS + 1];
  int word_count = 0;
  longint cycle_budget = 0;
  int rows_expected = 0;
  int status_expected = 0;

  // pacing and stall
  real row_period_ns = 16.64;
  real row_cycles = 0.0;
  bit absolute = 1'b1;
  longint stall_start = -1;
  longint stall_length = 0;

  bit failed = 1'b0;
  bit core_running = 1'b0;
  int release_edges = 0;
  longint cycle = 0;

  int word_index = 0;
  bit packet_start = 1'b1;
  int rows_started = 0;
  longint first_row_cycle = 0;
  real next_due = 0.0;
  longint last_row_cycle = 0;

  // ingress wait
  longint wait_total = 0;
  longint wait_before_stall = 0;
  longint wait_run = 0;
  longint wait_longest = 0;
  int wait_episodes = 0;
  longint first_wait_cycle = -1;
  int first_wait_row = -1;
  longint last_wait_cycle = -1;
  int last_wait_row = -1;

  // rows held between ingress and host
  int held_rows = 0;
  int held_max_before = 0;
  int held_min_before = 1 << 30;
  int held_max = 0;

  int unsigned draw = 1;
  bit host_running = 1'b0;
  longint host_cycle = 0;
  bit stall_seen = 1'b0;
  longint stall_core_cycle = -1;
  int rows_received = 0;
  int status_received = 0;
  int word_in_packet = 0;
  int packet_length = 0;
  bit held = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  logic [STATUS_WORDS-1:0][63:0] status_words = '0;
  logic [STATUS_WORDS-1:0][63:0] last_status = '0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $error("%s", reason);
      $display("STALL FAIL %s (core cycle %0d)", reason, cycle);
      $finish;
    end
  endtask

  task automatic load_words;
    int handle;
    foreach (settings[i])
      settings[i] = 'x;
    foreach (words[i])
      words[i] = 'x;
    handle = $fopen({load_folder, "/load.mem"}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s/load.mem", load_folder));
      return;
    end
    $fclose(handle);
    handle = $fopen({load_folder, "/ingress.mem"}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s/ingress.mem", load_folder));
      return;
    end
    $fclose(handle);
    $readmemh({load_folder, "/load.mem"}, settings);
    for (int i = 0; i < SETTINGS; i++) begin
      if ($isunknown(settings[i])) begin
        fail($sformatf("load.mem has no line %0d", i));
        return;
      end
    end
    if (!$isunknown(settings[SETTINGS])) begin
      fail($sformatf("load.mem has more than %0d lines", SETTINGS));
      return;
    end
    word_count = settings[0];
    cycle_budget = settings[1];
    rows_expected = settings[2];
    status_expected = settings[3];
    if (word_count == 0 || word_count > MAX_WORDS) begin
      fail($sformatf("load.mem asks for %0d words", word_count));
      return;
    end

    $readmemh({load_folder, "/ingress.mem"}, words);
    for (int i = 0; i < word_count; i++) begin
      if ($isunknown(words[i]) || words[i][67:65] != 0) begin
        fail($sformatf("ingress.mem line %0d is missing or malformed", i));
        return;
      end
    end
    if (!$isunknown(words[word_count])) begin
      fail($sformatf("ingress.mem has more than the %0d lines that load.mem gives", word_count));
      return;
    end
  endtask

  // ingress driver. the next row header is offered from cycle next_due on, in core cycles after the first header
  function automatic bit may_offer(input int index);
    if (index >= word_count || !core_running)
      return 1'b0;
    if (!packet_start || words[index][63:60] != 4'd1 || rows_started == 0)
      return 1'b1;
    return real'(cycle) >= next_due;
  endfunction

  // a source that was held keeps its schedule when absolute and catches up at the port's rate, otherwise every
  // later row is shifted by the wait
  task automatic row_accepted;
    longint earliest;
    if (rows_started == 0) begin
      first_row_cycle = cycle;
      next_due = real'(cycle);
    end
    earliest = longint'($ceil(next_due));
    if (absolute)
      next_due = real'(first_row_cycle) + real'(rows_started + 1) * row_cycles;
    else
      next_due = next_due + row_cycles + real'(cycle - earliest);
    last_row_cycle = cycle;
    rows_started++;
  endtask

  always @(posedge clk_core) begin
    if (core_running && !failed) begin
      if ($isunknown(ing_ready))
        fail($sformatf("ing_ready is %b", ing_ready));
      else if (ing_valid && ing_ready) begin
        if (packet_start && ing_data[63:60] == 4'd1)
          row_accepted();
        packet_start = ing_last;
        word_index++;
      end

      if (ing_valid && !ing_ready) begin
        wait_total++;
        if (!stall_seen)
          wait_before_stall++;
        wait_run++;
        if (first_wait_cycle < 0) begin
          first_wait_cycle = cycle;
          first_wait_row = rows_started;
        end
        last_wait_cycle = cycle;
        last_wait_row = rows_started;
      end else if (wait_run > 0) begin
        wait_episodes++;
        if (wait_run > wait_longest)
          wait_longest = wait_run;
        wait_run = 0;
      end

      held_rows = rows_started - rows_received;
      if (held_rows > held_max)
        held_max = held_rows;
      if (!stall_seen && rows_received > 20) begin
        if (held_rows > held_max_before)
          held_max_before = held_rows;
        if (held_rows < held_min_before)
          held_min_before = held_rows;
      end

      if (cycle >= cycle_budget)
        fail($sformatf("budget of %0d core cycles exceeded at ingress word %0d of %0d, %0d of %0d row packets",
                       cycle_budget, word_index, word_count, rows_received, rows_expected));
      cycle++;
    end else if (!core_running && rst_core_n) begin
      release_edges++;
      core_running = release_edges == 2;
    end
  end

  always @(negedge clk_core) begin
    ing_valid = may_offer(word_index);
    ing_data = ing_valid ? words[word_index][63:0] : '0;
    ing_last = ing_valid && words[word_index][64];
  end

  task automatic receive(input logic [63:0] data, input logic last);
    if (word_in_packet == 0) begin
      case (data[63:60])
        4'd1: packet_length = ROW_WORDS;
        4'd2: packet_length = STATUS_WORDS;
        default: begin
          fail($sformatf("egress header %h has type %0d", data, data[63:60]));
          return;
        end
      endcase
    end
    if (last != (word_in_packet == packet_length - 1)) begin
      fail($sformatf("egr_last is %b on word %0d of a %0d-word packet", last, word_in_packet, packet_length));
      return;
    end
    if (last && packet_length == ROW_WORDS)
      rows_received++;
    if (packet_length == STATUS_WORDS)
      status_words[word_in_packet] = data;
    if (last && packet_length == STATUS_WORDS) begin
      status_received++;
      last_status = status_words;
    end
    word_in_packet = last ? 0 : word_in_packet + 1;
  endtask

  // egress receiver, ready in every host cycle outside the stall
  always @(posedge clk_host) begin
    if (host_running && !failed) begin
      if ($isunknown(egr_valid))
        fail($sformatf("egr_valid is %b", egr_valid));
      else if (held && (!egr_valid || egr_data !== held_data || egr_last !== held_last))
        fail($sformatf("egress word %h last %b changed to %h valid %b last %b before egr_ready took it",
                       held_data, held_last, egr_data, egr_valid, egr_last));
      else if (egr_valid && ($isunknown(egr_data) || $isunknown(egr_last)))
        fail($sformatf("egress word %h last %b has unknown bits", egr_data, egr_last));
      else if (egr_valid && egr_ready)
        receive(egr_data, egr_last);
      held = egr_valid && !egr_ready;
      held_data = egr_data;
      held_last = egr_last;
      if (stall_length > 0 && host_cycle == stall_start) begin
        stall_seen = 1'b1;
        stall_core_cycle = cycle;
        $display("stall: stall of %0d host cycles from host cycle %0d, core cycle %0d (%0d mod 16), row %0d started %0d core cycles before, %0d rows held, %0d rows sent",
                 stall_length, host_cycle, cycle, cycle % 16, rows_started - 1, cycle - last_row_cycle, held_rows,
                 rows_received);
      end
      host_cycle++;
    end
    host_running = rst_host_n;
  end

  always @(negedge clk_host) begin
    egr_ready = host_running && !(stall_length > 0 && host_cycle >= stall_start
                                  && host_cycle < stall_start + stall_length);
  end

  initial begin
    string pacing;
    if (!$value$plusargs("load=%s", load_folder))
      fail("no +load=FOLDER given");
    void'($value$plusargs("row_period=%f", row_period_ns));
    void'($value$plusargs("stall_start=%d", stall_start));
    void'($value$plusargs("stall_length=%d", stall_length));
    if ($value$plusargs("pacing=%s", pacing)) begin
      if (pacing == "relative")
        absolute = 1'b0;
      else if (pacing != "absolute")
        fail($sformatf("pacing '%s' is neither absolute nor relative", pacing));
    end
    if (stall_length > 0 && stall_start < 0)
      fail("a stall length without +stall_start");
    row_cycles = row_period_ns / CORE_PERIOD;
    load_words();
    $display("stall %s: %0d ingress words, ENGINES %0d, row period %.3f ns (%.4f core cycles), %s pacing, stall %0d host cycles from host cycle %0d",
             load_folder, word_count, ENGINES, row_period_ns, row_cycles, absolute ? "absolute" : "relative",
             stall_length, stall_start);

    fork
      forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
      begin
        #(HOST_OFFSET);
        forever #(HOST_PERIOD / 2.0) clk_host = ~clk_host;
      end
    join_none

    repeat (RESET_CYCLES) @(posedge clk_core);
    #(RESET_PHASE * CORE_PERIOD);
    rst_core_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_host);
    #(RESET_PHASE * HOST_PERIOD);
    rst_host_n = 1'b1;

    wait (word_index == word_count && rows_received >= rows_expected && status_received >= status_expected);
    repeat (QUIET_CYCLES) @(posedge clk_core);
    if (rows_received != rows_expected || status_received != status_expected || word_in_packet != 0)
      fail($sformatf("egress sent %0d row packets and %0d status packets, expected %0d and %0d",
                     rows_received, status_received, rows_expected, status_expected));
    if (stall_length > 0 && !stall_seen)
      fail($sformatf("the stall at host cycle %0d came after the run", stall_start));
    if (wait_run > wait_longest)
      wait_longest = wait_run;
    $display("stall: %0d ingress words taken in %0d core cycles, %0d rows from core cycle %0d to %0d, %.4f cycles a row",
             word_index, cycle, rows_started, first_row_cycle, last_row_cycle,
             real'(last_row_cycle - first_row_cycle) / real'(rows_started - 1));
    $display("stall: %0d row packets and %0d status packets received", rows_received, status_received);
    $display("stall: last status packet: %0d decodes, %0d clean, %0d corrected with %0d symbols, %0d miscorrected, %0d uncorrectable, %0d overlap stalls",
             last_status[1][31:0], last_status[1][63:32], last_status[2][31:0], last_status[2][63:32],
             last_status[3][31:0], last_status[3][63:32], last_status[4][31:0]);
    $display("stall: rows held %0d to %0d before the stall, %0d at most", held_min_before, held_max_before, held_max);
    $display("stall: first wait at core cycle %0d (row %0d), last at %0d (row %0d), stall from core cycle %0d",
             first_wait_cycle, first_wait_row, last_wait_cycle, last_wait_row, stall_core_cycle);
    dut.u_scheduler.u_flight_monitor.report();
    if (dut.u_scheduler.u_flight_monitor.errors != 0)
      fail($sformatf("%0d flight errors", dut.u_scheduler.u_flight_monitor.errors));
    $display("FIGURE wait_total %0d", wait_total);
    $display("FIGURE wait_before_stall %0d", wait_before_stall);
    $display("FIGURE wait_longest %0d", wait_longest);
    $display("FIGURE wait_episodes %0d", wait_episodes);
    $display("FIGURE held_max %0d", held_max);
    $display("STALL PASS");
    $finish;
  end

endmodule
