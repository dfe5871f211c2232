`timescale 1ns / 1ps

module thames_fecd_stress_tb #(
  parameter int ENGINES = 2
);

  localparam int MAX_WORDS = 262144;
  localparam int SETTINGS = 6;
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
  int seed = 1;
  logic [31:0] settings [SETTINGS + 1];
  logic [67:0] words [MAX_WORDS + 1];
  int word_count = 0;
  int spacing = 0;
  int ready_percent = 100;
  longint cycle_budget = 0;
  int rows_expected = 0;
  int status_expected = 0;

  bit failed = 1'b0;
  bit core_running = 1'b0;
  int release_edges = 0;
  longint cycle = 0;
  longint engine_starts [ENGINES] = '{default: 0};

  int word_index = 0;
  bit packet_start = 1'b1;
  bit row_started = 1'b0;
  longint last_row_start = 0;
  longint stalled_cycles = 0;

  int unsigned draw = 1;
  bit host_running = 1'b0;
  int rows_received = 0;
  int status_received = 0;
  int word_in_packet = 0;
  int packet_length = 0;
  bit held = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  logic [STATUS_WORDS-1:0][63:0] status_words = '0;
  logic [STATUS_WORDS-1:0][63:0] last_status = '0;

  // the error gives the run a failing exit, and the verdict stays the last line
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $error("%s", reason);
      $display("STRESS FAIL %s (core cycle %0d)", reason, cycle);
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
    spacing = settings[1];
    ready_percent = settings[2];
    cycle_budget = settings[3];
    rows_expected = settings[4];
    status_expected = settings[5];
    if (word_count == 0 || word_count > MAX_WORDS || ready_percent == 0 || ready_percent > 100) begin
      fail($sformatf("load.mem asks for %0d words with the host ready %0d%%", word_count, ready_percent));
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
    $display("stress %s: %0d ingress words, row spacing %0d, host ready %0d%%, budget %0d core cycles, seed %0d",
             load_folder, word_count, spacing, ready_percent, cycle_budget, seed);
  endtask

  // ingress driver, on core cycles from cycle 0 as the reset synchronizer gives it
  function automatic bit may_offer(input int index);
    if (index >= word_count || !core_running)
      return 1'b0;
    if (spacing == 0 || !packet_start || words[index][63:60] != 4'd1 || !row_started)
      return 1'b1;
    return cycle >= last_row_start + spacing;
  endfunction

  always @(posedge clk_core) begin
    if (core_running && !failed) begin
      if ($isunknown(ing_ready))
        fail($sformatf("ing_ready is %b", ing_ready));
      else if (!packet_start && rst_core_n && !ing_ready)
        fail($sformatf("ing_ready fell inside a packet, with ingress word %0d of %0d waiting", word_index, word_count));
      else if (ing_valid && ing_ready) begin
        if (packet_start && ing_data[63:60] == 4'd1) begin
          last_row_start = cycle;
          row_started = 1'b1;
        end
        packet_start = ing_last;
        word_index++;
      end else if (ing_valid) begin
        stalled_cycles++;
      end
      for (int e = 0; e < ENGINES; e++)
        engine_starts[e] += dut.u_scheduler.engine_start[e];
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

  // egress receiver, ready on a seeded draw of every host cycle
  function automatic int unsigned next_draw(input int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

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
    end
    host_running = rst_host_n;
  end

  always @(negedge clk_host) begin
    draw = next_draw(draw);
    egr_ready = host_running && draw % 100 < ready_percent;
  end

  initial begin
    string starts;

    if (!$value$plusargs("load=%s", load_folder))
      fail("no +load=FOLDER given");
    void'($value$plusargs("seed=%d", seed));
    draw = 32'h9e37_79b9 ^ seed;
    if (draw == 0)
      draw = 1;
    load_words();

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
    $display("stress: %0d ingress words taken in %0d core cycles, %0d cycles with a word waiting for ing_ready",
             word_index, cycle, stalled_cycles);
    $display("stress: %0d row packets and %0d status packets received", rows_received, status_received);
    starts = "";
    foreach (engine_starts[e])
      starts = {starts, $sformatf(" %0d", engine_starts[e])};
    $display("stress: %0d engines, decodes started by each:%s", $bits(dut.u_scheduler.engine_start), starts);
    $display("stress: last status packet: %0d decodes, %0d clean, %0d corrected with %0d symbols, %0d miscorrected, %0d uncorrectable, %0d overlap stalls",
             last_status[1][31:0], last_status[1][63:32], last_status[2][31:0], last_status[2][63:32],
             last_status[3][31:0], last_status[3][63:32], last_status[4][31:0]);
    dut.u_scheduler.u_flight_monitor.report();
    if (dut.u_scheduler.u_flight_monitor.errors != 0)
      fail($sformatf("%0d flight errors", dut.u_scheduler.u_flight_monitor.errors));
    $display("STRESS PASS");
    $finish;
  end

endmodule
