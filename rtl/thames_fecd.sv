module thames_fecd
  import fecd_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic [63:0] ing_data,
  input  logic        ing_last,
  input  logic        clk_host,
  input  logic        rst_host_n,
  output logic        egr_valid,
  input  logic        egr_ready,
  output logic [63:0] egr_data,
  output logic        egr_last,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  localparam int WRITEBACK_PORTS = writeback_ports(ENGINES);

  logic rst_n;
  logic host_rst_n;

  // resets
  fecd_reset_sync u_reset_sync_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_n)
  );

  fecd_reset_sync u_reset_sync_host (
    .clk         (clk_host),
    .rst_async_n (rst_host_n),
    .test_mode   (test_mode),
    .rst_sync_n  (host_rst_n)
  );

  // scan chains are stitched by the layout flow
  assign scan_out = '0;

  // ingress
  logic        row_word_valid;
  row_t        row_word_row;
  logic [3:0]  row_word_column;
  logic [63:0] row_word_data;
  logic        row_word_ready;
  logic        row_accepted;
  row_t        row_accepted_row;
  logic        row_slot_free;
  logic [7:0]  window;
  logic [15:0] status_interval;
  logic [15:0] dropped_packets;
  row_t        sent_row;

  fecd_ingress u_ingress (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .ing_valid        (ing_valid),
    .ing_last         (ing_last),
    .ing_data         (ing_data),
    .ing_ready        (ing_ready),
    .row_word_valid   (row_word_valid),
    .row_word_row     (row_word_row),
    .row_word_column  (row_word_column),
    .row_word_data    (row_word_data),
    .row_word_ready   (row_word_ready),
    .row_accepted     (row_accepted),
    .row_accepted_row (row_accepted_row),
    .row_slot_free    (row_slot_free),
    .window           (window),
    .status_interval  (status_interval),
    .dropped_packets  (dropped_packets)
  );

  // row r starts only once row r - 384 has left egress
  // the next row is counted at the port, since the ingress passes its words on a few cycles later
  // the row after an accepted last word is checked in that same cycle, so that ready falls between packets only, and as
  // row_accepted comes straight from the port, both answers are prepared from registers and it only selects one
  row_t [2:0] port_row;
  logic       port_row_free;
  logic       following_row_free;
  logic       row_passed;
  logic       port_row_clk;

  // sent_row only grows, so a check one cycle old errs only towards waiting
  // the port row moves on a cycle after the last word, so that the port loads only the one-bit row_passed
  fecd_clock_gate u_port_row_clock_gate (
    .clk         (clk_core),
    .enable      (row_passed || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_row_clk)
  );

  always_ff @(posedge port_row_clk) begin
    if (!rst_n) begin
      port_row <= {14'd2, 14'd1, 14'd0};
    end else begin
      port_row <= {row_increment(port_row[2]), port_row[2], port_row[1]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      row_passed <= 1'b0;
      port_row_free <= 1'b1;
      following_row_free <= 1'b1;
    end else begin
      row_passed <= row_accepted;
      port_row_free <= row_difference(port_row[row_passed], sent_row) < 14'd384;
      following_row_free <= row_difference(row_passed ? port_row[2] : port_row[1], sent_row) < 14'd384;
    end
  end

  assign row_slot_free = row_accepted || row_passed ? following_row_free : port_row_free;

  assert property (@(posedge clk_core) disable iff (!rst_n) row_accepted |-> row_accepted_row == port_row[0]);

  // buffer
  logic                            row_complete;
  row_t                            row_complete_row;
  logic                            read_start;
  logic [1:0]                      read_phase;
  ring_row_t                       read_row;
  logic                            read_early;
  logic [3:0]                      lane_active;
  logic [3:0][5:0]                 real_select;
  logic [3:0][5:0]                 virtual_select;
  logic [DATA_BANKS-1:0]           bank_busy_ahead;
  logic [DATA_BANKS-1:0]           bank_busy_far;
  logic [1:0]                      reserved_valid;
  logic [1:0][4:0]                 reserved_bank;
  logic [DATA_BANKS-1:0]           writeback_claim;
  logic [DATA_BANKS-1:0][63:0]     read_data;
  bank_read_t [WRITEBACK_PORTS-1:0] writeback_write;
  logic [WRITEBACK_PORTS-1:0][63:0] writeback_write_data;
  logic [WRITEBACK_PORTS-1:0]      writeback_write_yield;
  logic [WRITEBACK_PORTS-1:0]      writeback_write_grant;
  bank_read_t [WRITEBACK_PORTS-1:0] writeback_read;
  logic [WRITEBACK_PORTS-1:0]      writeback_read_yield;
  logic [WRITEBACK_PORTS-1:0]      writeback_read_grant;
  bank_read_t                      flag_request;
  logic                            flag_half;
  logic                            flag_grant;
  logic                            egress_read_valid;
  logic                            egress_read_flag;
  row_t                            egress_read_row;
  logic [3:0]                      egress_read_column;
  logic                            egress_read_ready;
  logic                            egress_data_valid;
  logic [63:0]                     egress_data;

  fecd_buffer #(
    .WRITEBACK_PORTS (WRITEBACK_PORTS)
  ) u_buffer (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .row_word_valid     (row_word_valid),
    .row_word_row       (row_word_row),
    .row_word_column    (row_word_column),
    .row_word_data      (row_word_data),
    .row_word_ready     (row_word_ready),
    .row_accepted       (row_accepted),
    .row_accepted_row   (row_accepted_row),
    .row_complete       (row_complete),
    .row_complete_row   (row_complete_row),
    .read_start         (read_start),
    .read_phase         (read_phase),
    .read_row           (read_row),
    .read_early         (read_early),
    .lane_active        (lane_active),
    .real_select        (real_select),
    .virtual_select     (virtual_select),
    .bank_busy_ahead    (bank_busy_ahead),
    .bank_busy_far      (bank_busy_far),
    .reserved_valid     (reserved_valid),
    .reserved_bank      (reserved_bank),
    .writeback_claim    (writeback_claim),
    .bank_read_data     (read_data),
    .writeback_write       (writeback_write),
    .writeback_write_data  (writeback_write_data),
    .writeback_write_yield (writeback_write_yield),
    .writeback_write_grant (writeback_write_grant),
    .writeback_read        (writeback_read),
    .writeback_read_yield  (writeback_read_yield),
    .writeback_read_grant  (writeback_read_grant),
    .flag_request          (flag_request),
    .flag_half             (flag_half),
    .flag_grant            (flag_grant),
    .egress_read_valid  (egress_read_valid),
    .egress_read_flag   (egress_read_flag),
    .egress_read_row    (egress_read_row),
    .egress_read_column (egress_read_column),
    .egress_read_ready  (egress_read_ready),
    .egress_data_valid  (egress_data_valid),
    .egress_data        (egress_data)
  );

  // read lanes
  logic [3:0][63:0] real_word;
  logic [3:0][63:0] virtual_word;

  fecd_crossbar u_crossbar (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .lane_active    (lane_active),
    .real_select    (real_select),
    .virtual_select (virtual_select),
    .read_data      (read_data),
    .real_word      (real_word),
    .virtual_word   (virtual_word)
  );

  // scheduler
  logic [FLIGHT_ENTRIES-1:0]      release_entry;
  logic                           clean_set;
  ring_row_t                      clean_set_row;
  logic [ENGINES-1:0]             engine_start;
  logic [3:0]                     engine_tag;
  logic [3:0]                     tick_count;
  logic [ENGINES-1:0][1:0]        engine_phase;
  logic [FLIGHT_ENTRIES-1:0]      flight_valid;
  ring_row_t [FLIGHT_ENTRIES-1:0] flight_row;
  ring_row_t [FLIGHT_ENTRIES-1:0] flight_ring_row;
  logic [383:0]                   clean_ring;
  ring_row_t                      newest_row;
  logic                           settled;
  row_t                           final_row;
  logic [31:0]                    count_started;
  logic [31:0]                    count_stalls;

  fecd_scheduler #(
    .ENGINES (ENGINES)
  ) u_scheduler (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .window           (window),
    .row_complete     (row_complete),
    .row_complete_row (row_complete_row),
    .release_entry    (release_entry),
    .clean_set        (clean_set),
    .clean_set_row    (clean_set_row),
    .read_start       (read_start),
    .read_phase       (read_phase),
    .read_row         (read_row),
    .read_early       (read_early),
    .engine_start     (engine_start),
    .engine_tag       (engine_tag),
    .tick_count       (tick_count),
    .engine_phase     (engine_phase),
    .flight_valid     (flight_valid),
    .flight_row       (flight_row),
    .flight_ring_row  (flight_ring_row),
    .clean_ring       (clean_ring),
    .newest_row       (newest_row),
    .settled          (settled),
    .final_row        (final_row),
    .count_started    (count_started),
    .count_stalls     (count_stalls)
  );

  // engines, each taking its phase's lanes
  logic [ENGINES-1:0]       clean_valid;
  logic [ENGINES-1:0]       clean;
  logic [ENGINES-1:0][3:0]  clean_tag;
  logic [ENGINES-1:0]       search_valid;
  logic [ENGINES-1:0][3:0]  search_column;
  logic [ENGINES-1:0][63:0] search_virtual_mask;
  logic [ENGINES-1:0][63:0] search_real_mask;
  logic [ENGINES-1:0][3:0]  search_tag;
  logic [ENGINES-1:0]       result_valid;
  logic [ENGINES-1:0]       result_correctable;
  logic [ENGINES-1:0][3:0]  result_symbols;
  logic [ENGINES-1:0][3:0]  result_tag;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [63:0] engine_virtual_word;
    logic [63:0] engine_real_word;

    if (ENGINES == 4) begin : g_fixed
      assign engine_virtual_word = virtual_word[e];
      assign engine_real_word = real_word[e];

      assert property (@(posedge clk_core) disable iff (!rst_n) engine_start[e] |-> engine_phase[e] == 2'(e));
    end else begin : g_select
      assign engine_virtual_word = virtual_word[engine_phase[e]];
      assign engine_real_word = real_word[engine_phase[e]];
    end

    fecd_engine #(
      .TAG_WIDTH (4)
    ) u_engine (
      .clk                 (clk_core),
      .rst_n               (rst_n),
      .test_enable         (scan_en),
      .start               (engine_start[e]),
      .start_tag           (engine_tag),
      .virtual_word        (engine_virtual_word),
      .real_word           (engine_real_word),
      .clean_valid         (clean_valid[e]),
      .clean               (clean[e]),
      .clean_tag           (clean_tag[e]),
      .search_valid        (search_valid[e]),
      .search_column       (search_column[e]),
      .search_virtual_mask (search_virtual_mask[e]),
      .search_real_mask    (search_real_mask[e]),
      .search_tag          (search_tag[e]),
      .result_valid        (result_valid[e]),
      .result_correctable  (result_correctable[e]),
      .result_symbols      (result_symbols[e]),
      .result_tag          (result_tag[e])
    );
  end

  // write-back
  logic [31:0] count_clean;
  logic [31:0] count_corrected;
  logic [31:0] count_symbols;
  logic [31:0] count_miscorrected;
  logic [31:0] count_uncorrectable;

  fecd_writeback #(
    .ENGINES (ENGINES)
  ) u_writeback (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .test_enable         (scan_en),
    .clean_valid         (clean_valid),
    .clean               (clean),
    .clean_tag           (clean_tag),
    .search_valid        (search_valid),
    .search_column       (search_column),
    .search_virtual_mask (search_virtual_mask),
    .search_real_mask    (search_real_mask),
    .search_tag          (search_tag),
    .result_valid        (result_valid),
    .result_correctable  (result_correctable),
    .result_symbols      (result_symbols),
    .result_tag          (result_tag),
    .flight_valid        (flight_valid),
    .flight_row          (flight_row),
    .flight_ring_row     (flight_ring_row),
    .clean_ring          (clean_ring),
    .newest_row          (newest_row),
    .settled             (settled),
    .release_entry       (release_entry),
    .clean_set           (clean_set),
    .clean_set_row       (clean_set_row),
    .bank_busy_ahead     (bank_busy_ahead),
    .bank_busy_far       (bank_busy_far),
    .reserved_valid      (reserved_valid),
    .reserved_bank       (reserved_bank),
    .bank_claim          (writeback_claim),
    .read_data           (read_data),
    .tick_count          (tick_count),
    .write_request       (writeback_write),
    .write_data          (writeback_write_data),
    .write_yield         (writeback_write_yield),
    .write_grant         (writeback_write_grant),
    .read_request        (writeback_read),
    .read_yield          (writeback_read_yield),
    .read_grant          (writeback_read_grant),
    .flag_request        (flag_request),
    .flag_half           (flag_half),
    .flag_grant          (flag_grant),
    .count_clean         (count_clean),
    .count_corrected     (count_corrected),
    .count_symbols       (count_symbols),
    .count_miscorrected  (count_miscorrected),
    .count_uncorrectable (count_uncorrectable)
  );

  // egress
  fecd_egress u_egress (
    .clk_core            (clk_core),
    .rst_core_n          (rst_n),
    .clk_host            (clk_host),
    .rst_host_n          (host_rst_n),
    .test_enable         (scan_en),
    .final_row           (final_row),
    .egress_read_valid   (egress_read_valid),
    .egress_read_flag    (egress_read_flag),
    .egress_read_row     (egress_read_row),
    .egress_read_column  (egress_read_column),
    .egress_read_ready   (egress_read_ready),
    .egress_data_valid   (egress_data_valid),
    .egress_data         (egress_data),
    .sent_row            (sent_row),
    .count_started       (count_started),
    .count_clean         (count_clean),
    .count_corrected     (count_corrected),
    .count_symbols       (count_symbols),
    .count_miscorrected  (count_miscorrected),
    .count_uncorrectable (count_uncorrectable),
    .count_stalls        (count_stalls),
    .count_dropped       (dropped_packets),
    .window              (window),
    .status_interval     (status_interval),
    .egr_valid           (egr_valid),
    .egr_ready           (egr_ready),
    .egr_data            (egr_data),
    .egr_last            (egr_last)
  );

endmodule
