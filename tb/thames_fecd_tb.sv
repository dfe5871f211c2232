`timescale 1ns / 1ps

module thames_fecd_tb;

  localparam int MAX_INGRESS = 262144;
  localparam int MAX_EGRESS = 262144;
  localparam int MAX_ROWS = 16384;
  localparam int MAX_EVENTS = 4;
  localparam int RUN_WORDS = 8 + 2 * MAX_EVENTS;
  localparam int MAX_STATUS_LINES = 8192;
  localparam int STATUS_LINES = 8;
  localparam int MAX_STATUS = MAX_STATUS_LINES / STATUS_LINES;
  localparam int MAX_PAIRS = 4;
  localparam int ROW_WORDS = 14;
  localparam int STATUS_WORDS = 5;
  localparam int ROW_PAYLOAD_BITS = 832;
  localparam int RESET_CYCLES = 6;
  localparam int HOST_RELEASE_EDGES = 3;
  localparam int CORE_RESET_WINDOW = 16;
  localparam int IDLE_LIMIT = 4000;
  localparam int BUDGET_SLACK = 20000;
  localparam int QUIET_CYCLES = 400;
  localparam real HOST_PERIOD = 1.0;
  localparam real HOST_OFFSET = 0.123;
  localparam real RESET_PHASE = 0.37;
  localparam real SETTLE = 0.001;
  localparam int ROW_LATENCY = 64;
  localparam int FINAL_DISTANCE = 370;
  localparam int FINAL_SLACK = 59;
  localparam int HEADER_STEPS = 6;
  localparam int REFILL_STEPS = 9;
  localparam int TAKE_LATENCY = 2;
  localparam int CUT_LATE_WORDS = 4;
  localparam int SHORT_RESET = 3;
  localparam int PAUSE_AFTER_RESET = 12;

  localparam logic [31:0] RUN_SENTINEL = 32'hdead_beef;
  localparam logic [63:0] STATUS_SENTINEL = 64'hffff_ffff_0000_0000;
  localparam logic [103:0] PAIRS_SENTINEL = {8'h7f, {96{1'b1}}};
  localparam logic [103:0] PAIRS_END = {8'h80, 96'd0};

  typedef enum int {
    EVENT_NONE,
    EVENT_CORE_RESET,
    EVENT_HOST_RESET,
    EVENT_BACKPRESSURE
  } event_kind_t;

  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_host_n = 1'b1;
  logic ing_valid = 1'b0;
  logic ing_ready;
  logic [63:0] ing_data = '0;
  logic ing_last = 1'b0;
  logic egr_valid;
  logic egr_ready = 1'b1;
  logic [63:0] egr_data;
  logic egr_last;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  thames_fecd dut (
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

  // run and vectors
  string test_name = "";
  string case_root = "tests/cases/";
  real core_period = 0.714;
  event_kind_t event_kind = EVENT_NONE;
  longint event_cycle = 0;
  longint event_length = 0;
  int event_count = 0;
  longint events_end = 0;
  longint events_longest = 0;
  longint event_cycles [MAX_EVENTS + 1];
  longint event_lengths [MAX_EVENTS + 1];
  longint cycle_budget = 0;
  int idle_limit = 0;
  bit compare_status = 1'b0;

  logic [31:0] run_words [RUN_WORDS];
  logic [103:0] ingress [MAX_INGRESS];
  logic [71:0] egress [MAX_EGRESS];
  logic [63:0] status_bounds [MAX_STATUS_LINES];
  logic [103:0] register_pairs [MAX_STATUS + 1];
  int ingress_count = 0;
  int egress_count = 0;
  int status_count = 0;

  // bench state, all set here because a netlist run fills what is left unset
  bit failed = 1'b0;
  bit started = 1'b0;
  bit ingress_done = 1'b0;
  bit egress_done = 1'b0;

  bit core_running = 1'b0;
  bit core_started = 1'b0;
  int core_release_edges = 0;
  longint next_cycle_zero = 0;
  longint cycle = 0;
  longint run_cycle = 0;
  longint idle_cycles = 0;

  int ingress_index = 0;
  bit offering = 1'b0;
  bit accept_pending = 1'b0;
  bit inside_packet = 1'b0;

  int expected_index = 0;
  int packet_start = 0;
  int status_index = 0;
  int packet_status_index = 0;
  int word_in_packet = 0;
  int packet_length = 0;
  logic [63:0] packet_header = '0;
  bit realign = 1'b0;
  bit zero_fill = 1'b0;
  bit core_reset_seen = 1'b0;
  real core_reset_time = 0.0;
  bit header_after_reset = 1'b0;

  bit host_running = 1'b0;
  int host_release_edges = 0;
  bit host_reset_seen = 1'b0;
  bit host_reset_seen_since_sample = 1'b0;
  bit take_pending = 1'b0;
  bit held = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  logic [63:0] sampled_data = '0;
  logic sampled_last = 1'b0;
  bit stall = 1'b0;

  // rows completed since the core reset, from the accepted ingress packets
  typedef enum int {PARSE_IDLE, PARSE_ROW, PARSE_DISCARD} parse_state_t;
  parse_state_t parse_state = PARSE_IDLE;
  int parse_words = 0;
  int rows_accepted = 0;
  longint accept_cycle = 0;
  longint row_completion [MAX_ROWS];

  // egress latency, in core cycles
  bit latency_report = 1'b0;
  bit latency_exempt = 1'b0;
  longint previous_end = 0;
  longint latency_worst_final = -1000000;
  longint latency_worst_follow = -1000000;
  int latency_worst_reads = 0;
  int latency_checked = 0;
  real core_release_time = 0.0;
  bit realign_core = 1'b0;
  bit cut_zero = 1'b0;
  int cut_late_words = 0;
  int cut_zero_words = 0;
  int cut_packets = 0;
  int cut_zero_packets = 0;
  int short_resets = 0;
  int short_resets_cutting = 0;
  bit release_transfer = 1'b0;
  bit core_release_pending = 1'b0;
  bit host_pause = 1'b0;
  bit host_clock_held = 1'b0;
  int host_pauses = 0;

  int row_packets = 0;
  real first_row_time = 0.0;
  real last_row_time = 0.0;
  int status_packets = 0;
  int status_headers = 0;
  longint first_started = 0;
  longint last_started = 0;
  longint packet_started = 0;
  longint last_rows = 0;
  longint row_span = 0;
  logic [31:0] last_overlap_stalls = '0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s at %0.3f ns, core cycle %0d: %s", test_name, $realtime, run_cycle, reason);
      $finish;
    end
  endtask

  // vector loading
  function automatic bit readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int end_line(input int stated, input bit is_ingress);
    for (int i = 0; i <= stated && i < (is_ingress ? MAX_INGRESS : MAX_EGRESS); i++) begin
      if (is_ingress ? ingress[i][71] : egress[i][71])
        return i;
    end
    return -1;
  endfunction

  task automatic load_vectors;
    string files [5] = '{"run.mem", "ingress.mem", "egress.mem", "status.mem", "registers.mem"};
    string folder;
    int line;
    int position;
    int length;
    int statuses;
    int pairs;
    logic [71:0] entry;

    folder = {case_root, test_name, "/"};
    foreach (run_words[i])
      run_words[i] = RUN_SENTINEL;
    for (int i = 0; i < MAX_INGRESS; i++)
      ingress[i] = '0;
    for (int i = 0; i < MAX_EGRESS; i++)
      egress[i] = '0;
    for (int i = 0; i < MAX_STATUS_LINES; i++)
      status_bounds[i] = STATUS_SENTINEL;
    foreach (register_pairs[i])
      register_pairs[i] = PAIRS_SENTINEL;

    foreach (files[i]) begin
      if (!readable({folder, files[i]})) begin
        fail($sformatf("cannot read %s%s", folder, files[i]));
        return;
      end
    end

    $readmemh({folder, "run.mem"}, run_words);
    if ($isunknown(run_words[7]) || run_words[7] > MAX_EVENTS) begin
      fail($sformatf("run.mem word 7 asks for %0d further events, the bench takes %0d", run_words[7], MAX_EVENTS));
      return;
    end
    foreach (run_words[i]) begin
      if (i < 8 + 2 * run_words[7] && ($isunknown(run_words[i]) || run_words[i] == RUN_SENTINEL)) begin
        fail($sformatf("run.mem has no word %0d", i));
        return;
      end
      if (i >= 8 + 2 * run_words[7] && run_words[i] != RUN_SENTINEL) begin
        fail($sformatf("run.mem has a word %0d beyond the events that word 7 counts", i));
        return;
      end
    end
    if (run_words[0] >= MAX_INGRESS || run_words[1] >= MAX_EGRESS || run_words[2] * STATUS_LINES >= MAX_STATUS_LINES) begin
      fail("run.mem asks for more lines than the bench holds");
      return;
    end

    $readmemh({folder, "ingress.mem"}, ingress);
    $readmemh({folder, "egress.mem"}, egress);
    $readmemh({folder, "status.mem"}, status_bounds);
    $readmemh({folder, "registers.mem"}, register_pairs);

    // end marks where run.mem says, with or without the mark counted
    ingress_count = end_line(run_words[0], 1'b1);
    egress_count = end_line(run_words[1], 1'b0);
    if (ingress_count < 0 || ingress_count + 1 < run_words[0]) begin
      fail($sformatf("ingress.mem has no end mark at line %0d", run_words[0]));
      return;
    end
    if (egress_count < 0 || egress_count + 1 < run_words[1]) begin
      fail($sformatf("egress.mem has no end mark at line %0d", run_words[1]));
      return;
    end

    // ingress cycles count on through a core reset, so they never fall
    for (int i = 0; i < ingress_count; i++) begin
      if ($isunknown(ingress[i]) || ingress[i][70:65] != 0 || (i > 0 && ingress[i][103:72] < ingress[i - 1][103:72])) begin
        fail($sformatf("ingress.mem line %0d is malformed or earlier than the line before: %h", i, ingress[i]));
        return;
      end
    end

    // packets in egress.mem are whole and counted in run.mem
    line = 0;
    statuses = 0;
    while (line < egress_count) begin
      entry = egress[line];
      if ($isunknown(entry) || !entry[66] || entry[65] || !(entry[63:60] inside {4'd1, 4'd2})) begin
        fail($sformatf("egress.mem line %0d is not a packet header: %h", line, entry));
        return;
      end
      length = (entry[63:60] == 4'd1) ? ROW_WORDS : STATUS_WORDS;
      for (position = 0; position < length; position++) begin
        entry = egress[line + position];
        if (line + position >= egress_count || $isunknown(entry) || entry[70:68] != 0
            || entry[64] != (position == length - 1) || entry[66] != (position == 0)
            || entry[65] != (length == STATUS_WORDS && position > 0)) begin
          fail($sformatf("egress.mem line %0d breaks the packet that starts at line %0d", line + position, line));
          return;
        end
      end
      if (length == STATUS_WORDS)
        statuses++;
      line += length;
    end
    status_count = statuses;
    if (status_count != run_words[2]) begin
      fail($sformatf("egress.mem holds %0d status packets, run.mem says %0d", status_count, run_words[2]));
      return;
    end
    for (int i = 0; i < status_count * STATUS_LINES; i++) begin
      if ($isunknown(status_bounds[i]) || status_bounds[i][63:32] > status_bounds[i][31:0]) begin
        fail($sformatf("status.mem line %0d is missing or has lower above upper", i));
        return;
      end
    end
    if (status_bounds[status_count * STATUS_LINES] != STATUS_SENTINEL) begin
      fail("status.mem has more lines than run.mem counts");
      return;
    end

    // one line of register pairs for each status packet, then the end mark
    for (int i = 0; i < status_count; i++) begin
      pairs = int'(register_pairs[i][103:96]);
      if ($isunknown(register_pairs[i]) || pairs < 1 || pairs > MAX_PAIRS) begin
        fail($sformatf("registers.mem line %0d is missing or malformed, so word 0 of status packet %0d cannot be checked: %h",
                       i, i, register_pairs[i]));
        return;
      end
      for (int k = pairs; k < MAX_PAIRS; k++) begin
        if (register_pairs[i][95 - 24 * k -: 24] != 0) begin
          fail($sformatf("registers.mem line %0d has a pair beyond the %0d that it counts", i, pairs));
          return;
        end
      end
    end
    if (register_pairs[status_count] != PAIRS_END) begin
      fail($sformatf("registers.mem has no end mark at line %0d, after the %0d status packets of egress.mem", status_count,
                     status_count));
      return;
    end
    if (status_count < MAX_STATUS && register_pairs[status_count + 1] != PAIRS_SENTINEL) begin
      fail("registers.mem has lines after its end mark");
      return;
    end
  endtask

  // run set-up
  task automatic set_up_run;
    event_cycle = run_words[5];
    event_length = run_words[6];
    event_count = (event_cycle != 0) ? 1 + int'(run_words[7]) : 0;
    event_cycles[0] = event_cycle;
    event_lengths[0] = event_length;
    for (int i = 1; i < event_count; i++) begin
      event_cycles[i] = run_words[6 + 2 * i];
      event_lengths[i] = run_words[7 + 2 * i];
      if (event_lengths[i] == 0 || event_cycles[i] <= event_cycles[i - 1] + event_lengths[i - 1])
        fail($sformatf("run.mem event %0d at cycle %0d does not follow the one before", i, event_cycles[i]));
    end
    if (run_words[7] != 0 && event_cycle == 0)
      fail("run.mem counts further events but gives no first one");
    if (event_count > 1 && test_name != "core_reset")
      fail("only the core_reset run takes further events");
    compare_status = 1'b1;
    if (event_cycle != 0) begin
      case (test_name)
        "core_reset": event_kind = EVENT_CORE_RESET;
        "host_reset": event_kind = EVENT_HOST_RESET;
        "backpressure": event_kind = EVENT_BACKPRESSURE;
        default: fail($sformatf("run.mem asks for an event at cycle %0d, which this run does not define", event_cycle));
      endcase
      if (event_length == 0)
        fail("run.mem asks for an event of no length");
    end else if (test_name inside {"core_reset", "host_reset", "backpressure"}) begin
      fail("run.mem gives no event cycle for a run that needs one");
    end
    if (failed)
      return;
    if (event_kind == EVENT_BACKPRESSURE)
      compare_status = 1'b0;

    events_end = 0;
    events_longest = 0;
    for (int i = 0; i < event_count; i++) begin
      events_end = event_cycles[i] + event_lengths[i];
      if (event_lengths[i] > events_longest)
        events_longest = event_lengths[i];
    end
    cycle_budget = events_end + BUDGET_SLACK;
    for (int i = 0; i < ingress_count; i++) begin
      if (ingress[i][103:72] + events_end + BUDGET_SLACK > cycle_budget)
        cycle_budget = ingress[i][103:72] + events_end + BUDGET_SLACK;
    end
    idle_limit = IDLE_LIMIT + int'(events_longest);
    ingress_done = (ingress_count == 0);

    $display("run %s: %0d ingress words, %0d egress words, %0d status packets, vectors made for ENGINES = %0d, first row %0d",
             test_name, ingress_count, egress_count, status_count, run_words[3], run_words[4]);
    for (int i = 0; i < event_count; i++)
      $display("run %s: event at core cycle %0d for %0d cycles", test_name, event_cycles[i], event_lengths[i]);
  endtask

  // core cycles as the specification counts them, and the watchdog
  always @(posedge clk_core) begin
    if (core_started)
      run_cycle++;
    if (!rst_core_n) begin
      core_running = 1'b0;
      core_release_edges = 0;
    end else if (!core_running) begin
      core_release_edges++;
      if (core_release_edges == 2) begin
        core_running = 1'b1;
        cycle = 0;
        core_started = 1'b1;
        if (run_cycle != next_cycle_zero)
          fail($sformatf("cycle 0 came at core cycle %0d, not %0d", run_cycle, next_cycle_zero));
      end
    end else begin
      cycle++;
    end

    if (core_started && !failed) begin
      if (run_cycle > cycle_budget)
        fail($sformatf("run exceeded its budget of %0d core cycles (ingress word %0d of %0d, egress line %0d of %0d)",
                       cycle_budget, ingress_index, ingress_count, expected_index, egress_count));
      if (idle_cycles > idle_limit)
        fail($sformatf("no transfer for %0d core cycles (ingress word %0d of %0d, egress line %0d of %0d)",
                       idle_cycles, ingress_index, ingress_count, expected_index, egress_count));
    end
  end

  // ingress driver
  // a word due in the first cycle after a reset is offered throughout the reset
  function automatic bit word_due(input int index);
    if (core_running)
      return run_cycle >= ingress[index][103:72];
    return ingress[index][103:72] <= next_cycle_zero;
  endfunction

  task automatic track_row(input logic [63:0] data, input logic last);
    case (parse_state)
      PARSE_IDLE: begin
        if (data[63:60] == 4'd1 && !last)
          parse_state = PARSE_ROW;
        else if (!last)
          parse_state = PARSE_DISCARD;
        parse_words = 0;
      end
      PARSE_ROW: begin
        parse_words++;
        if (parse_words == 15 && last) begin
          if (rows_accepted < MAX_ROWS)
            row_completion[rows_accepted] = accept_cycle + ROW_LATENCY;
          rows_accepted++;
          parse_state = PARSE_IDLE;
        end else if (last)
          parse_state = PARSE_IDLE;
        else if (parse_words == 15)
          parse_state = PARSE_DISCARD;
      end
      default: begin
        if (last)
          parse_state = PARSE_IDLE;
      end
    endcase
  endtask

  always @(posedge clk_core) begin
    if (accept_pending && rst_core_n) begin
      track_row(ingress[ingress_index][63:0], ingress[ingress_index][64]);
      inside_packet = !ingress[ingress_index][64];
      ingress_index++;
      offering = 1'b0;
      idle_cycles = 0;
      if (ingress_index == ingress_count)
        ingress_done = 1'b1;
    end
    accept_pending = 1'b0;
    if (!rst_core_n) begin
      inside_packet = 1'b0;
      parse_state = PARSE_IDLE;
      rows_accepted = 0;
    end
  end

  always @(negedge clk_core) begin
    if (started && !failed) begin
      if ($isunknown(ing_ready))
        fail($sformatf("ing_ready is %b", ing_ready));
      else if ((!core_running || !rst_core_n) && ing_ready)
        fail("ing_ready is high while the core domain is in reset");
      else if (core_running && cycle == 0 && !ing_ready)
        fail("ing_ready is low in cycle 0 after the core reset");
      else if (core_running && rst_core_n && inside_packet && !ing_ready)
        fail($sformatf("ing_ready fell inside a packet, before ingress word %0d", ingress_index));

      if (!offering && ingress_index < ingress_count && word_due(ingress_index))
        offering = 1'b1;

      // with a host that never stalls, egress keeps pace with 52 Gb/s, so no row waits for a free slot
      if (offering && !ing_ready && core_running && rst_core_n && event_kind != EVENT_BACKPRESSURE)
        fail($sformatf("ing_ready is low with ingress word %0d offered, though the host takes every egress word",
                       ingress_index));
      if (core_running && cycle == 0 && core_reset_seen && !offering)
        fail("ingress.mem offers no word in cycle 0 after the core reset");
      ing_valid = offering;
      ing_data = offering ? ingress[ingress_index][63:0] : '0;
      ing_last = offering && ingress[ingress_index][64];
      accept_pending = offering && ing_ready;
      accept_cycle = cycle;
      if (core_started && (offering || ingress_done) && !accept_pending)
        idle_cycles++;

      if (core_running && scan_out !== '0)
        fail($sformatf("scan_out is %h in functional mode", scan_out));
    end
  end

  // ing_ready falls with the reset, not at the next edge
  always @(negedge rst_core_n) begin
    if (started && !failed) begin
      #(SETTLE);
      if (ing_ready !== 1'b0)
        fail("ing_ready did not fall at once with rst_core_n");
      core_reset_time = $realtime;
      core_reset_seen = 1'b1;
      zero_fill = (word_in_packet != 0);
      cut_zero = 1'b0;
      cut_late_words = 0;
      cut_zero_words = 0;
      if (zero_fill)
        $display("run %s: core reset after word %0d of the packet at egress line %0d", test_name, word_in_packet, packet_start);
      realign = 1'b1;
      realign_core = 1'b1;
      latency_exempt = 1'b1;
    end
  end

  // egress receiver
  function automatic string status_name(input int counter);
    case (counter)
      0: return "decodes started";
      1: return "clean decodes";
      2: return "corrected decodes";
      3: return "corrected symbols";
      4: return "miscorrected decodes";
      5: return "uncorrectable decodes";
      6: return "overlap stalls";
      default: return "dropped packets";
    endcase
  endfunction

  task automatic skip_packet;
    while (expected_index < egress_count && !egress[expected_index][64])
      expected_index++;
    expected_index++;
  endtask

  task automatic check_counter(input int counter, input logic [31:0] value);
    logic [63:0] bounds;
    bounds = status_bounds[packet_status_index * STATUS_LINES + counter];
    if (counter < 7 && !compare_status)
      return;
    if (value < bounds[63:32] || value > bounds[31:0])
      fail($sformatf("status packet %0d (egress line %0d): %s = %0d, expected %0d to %0d",
                     packet_status_index, expected_index, status_name(counter), value, bounds[63:32], bounds[31:0]));
  endtask

  function automatic string allowed_pairs(input logic [103:0] line);
    string text;
    text = "";
    for (int k = 0; k < int'(line[103:96]) && k < MAX_PAIRS; k++)
      text = {text, k == 0 ? "" : " or ", $sformatf("WINDOW %0d and STATUS_INTERVAL %0d", line[95 - 24 * k -: 8],
                                                  line[87 - 24 * k -: 16])};
    return text;
  endfunction

  // word 0 carries the registers as they were when the header entered the FIFO, one of the model's pairs
  task automatic check_status_header(input logic [63:0] data, input logic [63:0] expected);
    logic [103:0] line;
    bit found;
    line = register_pairs[packet_status_index];
    status_headers++;
    if (data[63:60] != 4'd2 || data[15:0] != expected[15:0]) begin
      fail($sformatf("egress line %0d (word 0 of status packet %0d): expected type 2 and row packets %0d, got %h",
                     expected_index, packet_status_index, expected[15:0], data));
      return;
    end
    if (data[59:40] != 0) begin
      fail($sformatf("status packet %0d (egress line %0d) word 0 has bits 59..40 = %h, not 0", packet_status_index,
                     expected_index, data[59:40]));
      return;
    end
    found = 1'b0;
    for (int k = 0; k < int'(line[103:96]) && k < MAX_PAIRS; k++) begin
      if (data[39:16] == line[95 - 24 * k -: 24])
        found = 1'b1;
    end
    if (!found)
      fail($sformatf("status packet %0d (egress line %0d) word 0 has WINDOW %0d and STATUS_INTERVAL %0d, expected %s",
                     packet_status_index, expected_index, data[39:32], data[31:16], allowed_pairs(line)));
  endtask

  task automatic check_status_word(input int position, input logic [63:0] data);
    case (position)
      1: begin
        check_counter(0, data[31:0]);
        check_counter(1, data[63:32]);
      end
      2: begin
        check_counter(2, data[31:0]);
        check_counter(3, data[63:32]);
      end
      3: begin
        check_counter(4, data[31:0]);
        check_counter(5, data[63:32]);
      end
      default: begin
        check_counter(6, data[31:0]);
        check_counter(7, {16'd0, data[47:32]});
        if (data[63:48] != 0)
          fail($sformatf("status packet %0d word 4 has bits 63..48 = %h", packet_status_index, data[63:48]));
      end
    endcase
  endtask

  task automatic note_figures(input logic [63:0] data);
    if (word_in_packet == 1)
      packet_started = data[31:0];
    if (word_in_packet == STATUS_WORDS - 1) begin
      last_overlap_stalls = data[31:0];
      if (status_packets == 0)
        first_started = packet_started;
      else
        row_span += (longint'(packet_header[15:0]) - last_rows + 65536) % 65536;
      last_started = packet_started;
      last_rows = packet_header[15:0];
      status_packets++;
    end
  endtask

  // flag-word reads that the header of row m makes, and the cycles within which they are granted
  function automatic int flag_reads(input int row);
    if (row < 8)
      return 16;
    if (row < 18)
      return 6;
    if (row < 20)
      return 5;
    return 1;
  endfunction

  function automatic int flag_cycles(input int reads);
    if (reads == 1)
      return 4;
    if (reads <= 10)
      return reads + 6;
    return reads + 12;
  endfunction

  // row m is final no earlier than frame f, the first whose sampled N(f) reaches m + 370
  // the bounds are on the offer, and the host takes the header up to one host cycle later
  task automatic check_latency(input logic [63:0] header);
    int row;
    int reads;
    longint completion;
    longint frame_start;
    longint final_bound;
    longint header_bound;
    longint follow_bound;
    row = header[15:0];
    if (row + FINAL_DISTANCE >= MAX_ROWS) begin
      fail($sformatf("row %0d lies beyond the %0d rows that the bench tracks", row, MAX_ROWS));
      return;
    end
    if (row + FINAL_DISTANCE >= rows_accepted) begin
      fail($sformatf("row %0d leaves egress before row %0d has arrived", row, row + FINAL_DISTANCE));
      return;
    end
    completion = row_completion[row + FINAL_DISTANCE];
    frame_start = 16 * ((completion + 8 + 15) / 16);
    if (cycle < frame_start) begin
      fail($sformatf("row %0d leaves egress in cycle %0d, before frame %0d (cycle %0d) in which it can become final",
                     row, cycle, frame_start / 16, frame_start));
      return;
    end
    final_bound = frame_start + FINAL_SLACK;
    reads = flag_reads(row);
    header_bound = final_bound + flag_cycles(reads) + HEADER_STEPS + TAKE_LATENCY;
    follow_bound = previous_end + flag_cycles(reads) + REFILL_STEPS + TAKE_LATENCY;
    if (latency_report)
      $display("LATENCY row %0d taken %0d frame %0d after %0d exempt %0d reads %0d", row, cycle, frame_start, previous_end,
               latency_exempt, reads);
    if (latency_exempt)
      return;
    if (follow_bound < header_bound && cycle - header_bound > latency_worst_final) begin
      latency_worst_final = cycle - header_bound;
      latency_worst_reads = reads;
    end
    if (header_bound <= follow_bound && cycle - follow_bound > latency_worst_follow)
      latency_worst_follow = cycle - follow_bound;
    if (cycle > header_bound && cycle > follow_bound)
      fail($sformatf("row %0d leaves egress in cycle %0d, after cycle %0d (%0d flag reads, %0d cycles past the last cycle in which it is final) and %0d cycles after the packet before it",
                     row, cycle, header_bound, reads, header_bound - final_bound, cycle - previous_end));
    latency_checked++;
  endtask

  task automatic receive(input logic [63:0] data, input logic last);
    logic [71:0] entry;
    int skipped;
    bit zero_word;
    idle_cycles = 0;

    // framing from the packet's own header
    if (word_in_packet == 0) begin
      packet_header = data;
      if (data[63:60] == 4'd1)
        packet_length = ROW_WORDS;
      else if (data[63:60] == 4'd2)
        packet_length = STATUS_WORDS;
      else begin
        fail($sformatf("egress header %h has type %0d", data, data[63:60]));
        return;
      end
      header_after_reset = core_reset_seen && ($realtime - core_reset_time) < CORE_RESET_WINDOW * HOST_PERIOD;
    end
    if (last != (word_in_packet == packet_length - 1)) begin
      fail($sformatf("egr_last is %b on word %0d of a %0d-word packet", last, word_in_packet, packet_length));
      return;
    end

    // after a core reset, the first packet of the restarted core follows every packet that the reset may have lost
    if (word_in_packet == 0 && realign_core && !header_after_reset) begin
      skipped = 0;
      while (expected_index < egress_count && egress[expected_index][67]) begin
        if (egress[expected_index][63:60] == 4'd2)
          status_index++;
        skip_packet();
        skipped++;
      end
      $display("run %s: after the core reset, egress resumes at line %0d with %h, %0d packets lost",
               test_name, expected_index, data, skipped);
      realign_core = 1'b0;
      realign = 1'b0;
    end

    // realign on the type and number of the next header, over packets that the host reset may have lost
    if (word_in_packet == 0) begin
      if (realign) begin
        skipped = 0;
        while (expected_index < egress_count && egress[expected_index][67]
               && {egress[expected_index][63:60], egress[expected_index][15:0]} != {data[63:60], data[15:0]}) begin
          if (egress[expected_index][63:60] == 4'd2)
            status_index++;
          skip_packet();
          skipped++;
        end
        $display("run %s: after the reset, egress resumes at line %0d with %h, %0d packets lost",
                 test_name, expected_index, data, skipped);
        realign = 1'b0;
      end
      packet_start = expected_index;
      packet_status_index = status_index;
      if (expected_index < egress_count && egress[expected_index][63:60] == 4'd2)
        status_index++;
      if (header_after_reset) begin
        zero_fill = 1'b1;
        cut_zero = 1'b0;
      end
      if (data[63:60] == 4'd1 && !header_after_reset)
        check_latency(data);
      latency_exempt = 1'b0;
    end

    if (expected_index >= egress_count) begin
      fail($sformatf("unexpected egress word %0d: got %h last %b after the last expected word", expected_index, data, last));
      return;
    end
    entry = egress[expected_index];
    zero_word = zero_fill && word_in_packet != 0 && data == 0;

    // a packet cut by the core reset goes on with the words already on their way, then only zeros
    if (zero_fill && word_in_packet != 0) begin
      if (zero_word) begin
        cut_zero = 1'b1;
        cut_zero_words++;
      end
      else if (cut_zero) begin
        fail($sformatf("word %0d of the packet cut by the core reset is %h after a zero word", word_in_packet, data));
        return;
      end else begin
        cut_late_words++;
        if (cut_late_words > CUT_LATE_WORDS) begin
          fail($sformatf("word %0d of the packet cut by the core reset is the %0dth nonzero word after the reset",
                         word_in_packet, cut_late_words));
          return;
        end
      end
    end
    if (entry[65] && !zero_word) begin
      check_status_word(word_in_packet, data);
      note_figures(data);
    end else if (entry[66] && entry[63:60] == 4'd2 && !zero_word) begin
      check_status_header(data, entry[63:0]);
    end else if (!entry[65] && !zero_word && data != entry[63:0]) begin
      fail($sformatf("egress line %0d (word %0d of the packet at line %0d): expected %h, got %h",
                     expected_index, word_in_packet, packet_start, entry[63:0], data));
      return;
    end

    if (last && packet_length == ROW_WORDS) begin
      if (row_packets == 0)
        first_row_time = $realtime;
      last_row_time = $realtime;
      row_packets++;
    end
    expected_index++;
    word_in_packet = last ? 0 : word_in_packet + 1;
    if (last && zero_fill) begin
      $display("run %s: the packet cut by the core reset ends with %0d nonzero and %0d zero words after the reset",
               test_name, cut_late_words, cut_zero_words);
      cut_packets++;
      if (cut_zero)
        cut_zero_packets++;
    end
    if (last) begin
      zero_fill = 1'b0;
      previous_end = cycle;
    end
    if (word_in_packet == 0 && remaining_may_be_lost())
      egress_done = 1'b1;
  endtask

  function automatic bit remaining_may_be_lost;
    for (int i = expected_index; i < egress_count; i++) begin
      if (!egress[i][67])
        return 1'b0;
    end
    return expected_index == egress_count || core_reset_seen || host_reset_seen;
  endfunction

  always @(posedge clk_host) begin
    // the host edge that follows the end of a core reset
    if (core_release_pending && rst_core_n) begin
      core_release_pending = 1'b0;
      release_transfer = take_pending && rst_host_n;
      $display("run %s: %s in the first host cycle after the core reset", test_name,
               release_transfer ? "egress takes a word" : "egress takes no word");
    end
    if (take_pending && rst_host_n && !failed)
      receive(sampled_data, sampled_last);
    take_pending = 1'b0;
    if (!rst_host_n) begin
      host_running = 1'b0;
      host_release_edges = 0;
    end else if (host_release_edges < HOST_RELEASE_EDGES) begin
      host_release_edges++;
      host_running = (host_release_edges == HOST_RELEASE_EDGES);
    end
  end

  always @(negedge clk_host) begin
    if (started && !failed) begin
      if (!egr_ready && !stall)
        previous_end = cycle;
      egr_ready = !stall;
      if ($isunknown(egr_valid))
        fail($sformatf("egr_valid is %b", egr_valid));
      else if ((!host_running || !rst_host_n) && egr_valid)
        fail("egr_valid is high while the host domain is in reset or before the third edge after it");
      else if (host_running && $isunknown(egr_last))
        fail($sformatf("egr_last is %b", egr_last));
      else if (egr_valid && $isunknown(egr_data))
        fail($sformatf("egr_data is %h while egr_valid is high", egr_data));
      else if (held && !host_reset_seen_since_sample && (!egr_valid || egr_data != held_data || egr_last != held_last))
        fail($sformatf("egress word %h last %b changed to %h valid %b last %b before egr_ready took it",
                       held_data, held_last, egr_data, egr_valid, egr_last));
      else if (egress_done && egr_valid)
        fail($sformatf("unexpected egress word %h last %b after the last expected word", egr_data, egr_last));

      sampled_data = egr_data;
      sampled_last = egr_last;
      take_pending = egr_valid && egr_ready;
      held = egr_valid && !egr_ready;
      held_data = egr_data;
      held_last = egr_last;
      host_reset_seen_since_sample = 1'b0;
    end
  end

  // egr_valid falls with the reset, and the receiver starts its packet again
  always @(negedge rst_host_n) begin
    if (started && !failed) begin
      host_reset_seen = 1'b1;
      host_reset_seen_since_sample = 1'b1;
      latency_exempt = 1'b1;
      #(SETTLE);
      if (egr_valid !== 1'b0)
        fail("egr_valid did not fall at once with rst_host_n");
      if (word_in_packet != 0) begin
        $display("run %s: host reset after word %0d of the packet at egress line %0d", test_name, word_in_packet, packet_start);
        expected_index = packet_start;
        status_index = packet_status_index;
        word_in_packet = 0;
        zero_fill = 1'b0;
      end
      realign = 1'b1;
      egress_done = (word_in_packet == 0) && remaining_may_be_lost();
    end
  end

  // events in core cycles
  task automatic wait_core_cycle(input longint target);
    do begin
      @(posedge clk_core);
      #(SETTLE);
    end while (run_cycle < target);
  endtask

  task automatic run_event(input longint event_cycle, input longint event_length);
    wait_core_cycle(event_cycle);
    case (event_kind)
      EVENT_CORE_RESET: begin
        next_cycle_zero = event_cycle + event_length + 2;

        // host clock held over a short core reset
        // the host side then first samples the core's run state after the core side has restarted, and it must still
        // clear its pointers before the core side writes
        if (host_pause && event_length <= SHORT_RESET)
          host_clock_held = 1'b1;

        #(RESET_PHASE * core_period - SETTLE);
        rst_core_n = 1'b0;
        wait_core_cycle(event_cycle + event_length);
        #(RESET_PHASE * core_period - SETTLE);
        rst_core_n = 1'b1;
        core_release_time = $realtime;
        core_release_pending = 1'b1;
        if (host_clock_held) begin
          wait_core_cycle(event_cycle + event_length + PAUSE_AFTER_RESET);
          host_clock_held = 1'b0;
          host_pauses++;
          $display("run %s: clk_host stopped from core cycle %0d to %0d", test_name, event_cycle, run_cycle);
        end
        if (event_length <= SHORT_RESET) begin
          short_resets++;
          if (zero_fill)
            short_resets_cutting++;
        end
      end
      EVENT_HOST_RESET: begin
        @(posedge clk_host);
        #(RESET_PHASE * HOST_PERIOD);
        rst_host_n = 1'b0;
        wait_core_cycle(event_cycle + event_length);
        @(posedge clk_host);
        #(RESET_PHASE * HOST_PERIOD);
        rst_host_n = 1'b1;
      end
      EVENT_BACKPRESSURE: begin
        stall = 1'b1;
        wait_core_cycle(event_cycle + event_length);
        stall = 1'b0;
      end
      default: begin
      end
    endcase
  endtask

  task automatic report_figures;
    real span_ns;
    if (row_packets < 2 || last_row_time <= first_row_time)
      fail($sformatf("the workload run sent %0d row packets, too few to measure throughput", row_packets));
    else if (status_packets < 2 || row_span == 0)
      fail($sformatf("the workload run sent %0d status packets, too few to count passes", status_packets));
    else begin
      span_ns = last_row_time - first_row_time;
      $display("FIGURE payload_gbps %0.2f", real'(ROW_PAYLOAD_BITS) * (row_packets - 1) / span_ns);
      $display("FIGURE passes_per_codeword %0.3f", real'(last_started - first_started) / real'(row_span));
      $display("FIGURE overlap_stalls %0d", last_overlap_stalls);
    end
  endtask

  // both resets fall at time 0, so the reset synchronizers act before the first edge
  initial begin
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      failed = 1'b1;
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", core_period));
    if ($value$plusargs("cases=%s", case_root))
      case_root = {case_root, "/"};
    latency_report = $test$plusargs("latency_report");
    host_pause = $test$plusargs("host_pause");
    load_vectors();
    if (!failed)
      set_up_run();

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(HOST_OFFSET);
        forever begin
          #(HOST_PERIOD / 2.0);
          if (clk_host || !host_clock_held)
            clk_host = ~clk_host;
        end
      end
    join_none
    if (failed)
      wait (0);

    // resets released between edges, core first
    @(negedge clk_core);
    started = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(RESET_PHASE * core_period);
    rst_core_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_host);
    #(RESET_PHASE * HOST_PERIOD);
    rst_host_n = 1'b1;

    for (int i = 0; i < event_count; i++)
      run_event(event_cycles[i], event_lengths[i]);

    wait (ingress_done && egress_done);
    repeat (QUIET_CYCLES) @(posedge clk_core);
    if (!failed && test_name == "workload")
      report_figures();
    if (!failed && short_resets != short_resets_cutting)
      fail($sformatf("%0d of %0d short core resets fell inside an egress packet", short_resets_cutting, short_resets));
    if (!failed && short_resets > 0 && (cut_zero_packets < short_resets || !release_transfer))
      fail("the packet cut by the short core reset did not end in zero words taken through the end of the reset");
    if (!failed && host_pause && host_pauses == 0)
      fail("+host_pause found no short core reset over which to stop clk_host");
    if (!failed && row_packets > 0 && latency_checked == 0)
      fail("no row packet was checked against the egress latency bound");
    if (!failed && status_count > 0 && status_headers == 0)
      fail($sformatf("none of the %0d status packets of egress.mem had its word 0 checked", status_count));
    if (!failed)
      $display("run %s: %0d row packets checked against the egress latency bound, the latest %0d cycles after its bound from finality (%0d flag reads) and %0d after its bound from the packet before",
               test_name, latency_checked, latency_worst_final, latency_worst_reads, latency_worst_follow);
    if (!failed) begin
      $display("run %s: %0d ingress words in, %0d egress lines matched, %0d row packets, %0d status headers checked against registers.mem, %0d core cycles",
               test_name, ingress_index, expected_index, row_packets, status_headers, run_cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
