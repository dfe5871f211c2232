module fecd_scheduler
  import fecd_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_enable,
  input  logic [7:0]                            window,
  input  logic                                  row_complete,
  input  row_t                                  row_complete_row,
  input  logic [FLIGHT_ENTRIES-1:0]             release_entry,
  input  logic                                  clean_set,
  input  ring_row_t                             clean_set_row,
  output logic                                  read_start,
  output logic [1:0]                            read_phase,
  output ring_row_t                             read_row,
  output logic                                  read_early,
  output logic [ENGINES-1:0]                    engine_start,
  output logic [3:0]                            engine_tag,
  output logic [3:0]                            tick_count,
  output logic [ENGINES-1:0][1:0]               engine_phase,
  output logic [FLIGHT_ENTRIES-1:0]             flight_valid,
  output ring_row_t [FLIGHT_ENTRIES-1:0]        flight_row,
  output ring_row_t [FLIGHT_ENTRIES-1:0]        flight_ring_row,
  output logic [383:0]                          clean_ring,
  output ring_row_t                             newest_row,
  output logic                                  settled,
  output row_t                                  final_row,
  output logic [31:0]                           count_started,
  output logic [31:0]                           count_stalls
);

  localparam int ENGINE_WIDTH = ENGINES > 1 ? $clog2(ENGINES) : 1;

  // frame position, with ticks and decisions at 0, 4, 8 and 12
  logic [3:0] position;
  logic       sample;
  logic       slots;
  logic       lookup;
  logic       decide;
  logic [1:0] decide_phase;

  assign sample = position == 4'd9;
  assign slots = position == 4'd10;
  assign lookup = position[1:0] == 2'd3;
  assign decide = position[1:0] == 2'd0;
  assign decide_phase = position[3:2] + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position <= position + 4'd1;
    end
  end

  // newest complete row, in all three forms
  logic      have_rows;
  row_t      newest_full;
  ring_row_t newest_ring;
  ring_row_t newest_ring_next;
  logic      newest_clk;

  // the ring row after the newest has a register of its own, so that the clean bits' gates decode it from a flop
  fecd_clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (row_complete || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    if (!rst_n) begin
      have_rows <= 1'b0;
      newest_full <= row_t'(ROW_COUNT - 1);
      newest_row <= 9'd399;
      newest_ring <= 9'd383;
      newest_ring_next <= '0;
      settled <= 1'b0;
    end else begin
      have_rows <= 1'b1;
      newest_full <= row_complete_row;
      newest_row <= newest_row == 9'd399 ? 9'd0 : newest_row + 9'd1;
      newest_ring <= newest_ring_next;
      newest_ring_next <= newest_ring_next == 9'd383 ? 9'd0 : newest_ring_next + 9'd1;
      settled <= settled || row_complete_row >= 14'd399;
    end
  end

  // clean bits, cleared as a row completes and set as its codeword is found clean
  // a group of 32 rows takes a clock edge only when one of its rows is set or cleared, so the bits that the edge
  // does not write must still hold through their own select
  for (genvar g = 0; g < 12; g++) begin : g_clean
    logic        clean_clk;
    logic        group_set;
    logic        group_cleared;
    logic [31:0] clean_bits;

    assign group_set = clean_set && clean_set_row[8:5] == 4'(g);
    assign group_cleared = row_complete && newest_ring_next[8:5] == 4'(g);

    fecd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (group_set || group_cleared || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (clean_clk)
    );

    always_ff @(posedge clean_clk) begin
      if (!rst_n) begin
        clean_bits <= '0;
      end else begin
        for (int i = 0; i < 32; i++) begin
          if (clean_set && clean_set_row == 9'(32 * g + i)) begin
            clean_bits[i] <= 1'b1;
          end else if (row_complete && newest_ring_next == 9'(32 * g + i)) begin
            clean_bits[i] <= 1'b0;
          end
        end
      end
    end

    assign clean_ring[32 * g +: 32] = clean_bits;
  end

  // sweep update with N(f) and the window, at 16f - 7
  logic       sweep_active;
  logic [1:0] sweep;
  ring_row_t  top_row;
  ring_row_t  top_ring_row;
  ring_row_t  next_top_row;
  ring_row_t  next_top_ring_row;
  ring_row_t  next_distance;
  logic [1:0] base_offset;
  logic       next_below;
  logic       new_sweep;

  logic       frame_valid;
  ring_row_t  frame_newest;
  row_t       frame_newest_full;
  logic [7:0] frame_window;
  logic       frame_settled;
  ring_row_t  frame_distance;
  logic       frame_clk;
  logic       top_clk;

  assign next_distance = ring400_distance(newest_row, next_top_row);
  assign next_below = next_distance >= 9'(window) || (!settled && next_distance > newest_row);
  assign new_sweep = !sweep_active || next_below;
  assign base_offset = newest_row[1:0] - 2'd1;

  // frame sample
  fecd_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (sample || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_newest <= '0;
      frame_newest_full <= '0;
      frame_window <= '0;
      frame_settled <= 1'b0;
    end else begin
      frame_valid <= have_rows;
      frame_newest <= newest_row;
      frame_newest_full <= newest_full;
      frame_window <= window;
      frame_settled <= settled;
    end
  end

  // top row, moved only once rows have completed
  fecd_clock_gate u_top_gate (
    .clk         (clk),
    .enable      ((sample && have_rows) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (top_clk)
  );

  always_ff @(posedge top_clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      top_row <= '0;
      top_ring_row <= '0;
      frame_distance <= '0;
    end else begin
      sweep_active <= 1'b1;
      if (new_sweep) begin
        top_row <= ring400_subtract(newest_row, 9'(base_offset));
        top_ring_row <= ring384_subtract(newest_ring, 9'(base_offset));
        frame_distance <= 9'(base_offset);
      end else begin
        top_row <= next_top_row;
        top_ring_row <= next_top_ring_row;
        frame_distance <= next_distance;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 2'd3;
    end else if (sample && have_rows && new_sweep) begin
      sweep <= sweep + 2'd1;
    end
  end

  // the frame's four slots, up to three rows below the top row B - 4j
  localparam logic [3:0][1:0] SLOT_OFFSET = {2'd2, 2'd3, 2'd0, 2'd1};

  ring_row_t [3:0] slot_row;
  ring_row_t [3:0] slot_ring_row;
  logic [3:0]      slot_open;
  logic            slot_clk;

  fecd_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slots || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      next_top_row <= '0;
      next_top_ring_row <= '0;
      slot_row <= '0;
      slot_ring_row <= '0;
      slot_open <= '0;
    end else begin
      next_top_row <= ring400_subtract(top_row, 9'd4);
      next_top_ring_row <= ring384_subtract(top_ring_row, 9'd4);
      for (int q = 0; q < 4; q++) begin
        logic [8:0] distance;
        distance = frame_distance + 9'(SLOT_OFFSET[q]);
        slot_row[q] <= ring400_subtract(top_row, 9'(SLOT_OFFSET[q]));
        slot_ring_row[q] <= ring384_subtract(top_ring_row, 9'(SLOT_OFFSET[q]));
        slot_open[q] <= frame_valid && distance < 9'(frame_window) && (frame_settled || distance <= frame_newest);
      end
    end
  end

  // decodes decided but not yet at their tick
  logic       pending_valid;
  logic       pending_stall;
  ring_row_t  pending_row;
  ring_row_t  pending_ring_row;
  logic [1:0] pending_phase;
  logic [ENGINE_WIDTH-1:0] pending_engine;

  // overlap and finality share one comparison against every decode in flight, whose differences are taken a cycle
  // ahead, so the overlap check at tick t sees the decodes in flight at t - 6 and the one decided for t - 4
  ring_row_t  compare_row;
  ring_row_t  compared_row;
  ring_row_t  compare_ring_row;
  ring_row_t  compared_ring_row;
  logic       any_shares;
  logic       any_touches;
  logic [1:0] lookup_phase;
  logic       before_lookup;

  ring_row_t                           final_ring_row;
  logic [FLIGHT_ENTRIES:0]             difference_valid;
  logic [FLIGHT_ENTRIES:0][9:0]        difference;

  assign lookup_phase = position[3:2] + 2'd2;
  assign before_lookup = position[1:0] == 2'd2;

  always_comb begin
    compare_row = final_ring_row;
    compare_ring_row = slot_ring_row[lookup_phase];
    if (slots) begin
      compare_row = ring400_subtract(top_row, 9'(SLOT_OFFSET[0]));
      compare_ring_row = ring384_subtract(top_ring_row, 9'(SLOT_OFFSET[0]));
    end else if (before_lookup) begin
      compare_row = slot_row[lookup_phase];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared_row <= '0;
      compared_ring_row <= '0;
      difference_valid <= '0;
      difference <= '0;
    end else begin
      compared_row <= compare_row;
      compared_ring_row <= compare_ring_row;
      for (int k = 0; k < FLIGHT_ENTRIES; k++) begin
        difference_valid[k] <= flight_valid[k];
        difference[k] <= ring400_difference(compare_row, flight_row[k]);
      end
      difference_valid[FLIGHT_ENTRIES] <= pending_valid;
      difference[FLIGHT_ENTRIES] <= ring400_difference(compare_row, pending_row);
    end
  end

  always_comb begin
    any_shares = 1'b0;
    any_touches = 1'b0;
    for (int k = 0; k <= FLIGHT_ENTRIES; k++) begin
      any_shares = any_shares || (difference_valid[k] && shares_word(difference[k]));
      any_touches = any_touches || (difference_valid[k] && touches_row(difference[k]));
    end
  end

  // slot checks in the cycle before the decision
  logic slot_clean;
  logic slot_overlap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_clean <= 1'b0;
      slot_overlap <= 1'b0;
    end else if (lookup) begin
      slot_clean <= clean_ring[compared_ring_row];
      slot_overlap <= any_shares;
    end
  end

  // engine choice
  logic [ENGINES-1:0][1:0] engine_wait;
  logic                    engine_free;
  logic [ENGINE_WIDTH-1:0] engine_choice;
  logic                    served;

  always_comb begin
    engine_free = 1'b0;
    engine_choice = '0;
    if (ENGINES == 4) begin
      engine_free = 1'b1;
      engine_choice = ENGINE_WIDTH'(decide_phase);
    end else begin
      for (int e = ENGINES - 1; e >= 0; e--) begin
        if (engine_wait[e] == 2'd0) begin
          engine_free = 1'b1;
          engine_choice = ENGINE_WIDTH'(e);
        end
      end
    end
  end

  always_comb begin
    served = 1'b1;
    if (ENGINES == 3) begin
      served = decide_phase != 2'd3 - sweep;
    end else if (ENGINES == 2) begin
      served = decide_phase[0] == sweep[0];
    end
  end

  logic decision_ready;
  logic decision_start;
  logic decision_stall;

  assign decision_ready = decide && served && engine_free && slot_open[decide_phase] && !slot_clean;
  assign decision_start = decision_ready && !slot_overlap;
  assign decision_stall = decision_ready && slot_overlap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_wait <= '0;
    end else if (decide) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (decision_start && engine_choice == ENGINE_WIDTH'(e)) begin
          engine_wait[e] <= 2'd3;
        end else if (engine_wait[e] != 2'd0) begin
          engine_wait[e] <= engine_wait[e] - 2'd1;
        end
      end
    end
  end

  // decision, tick and launch
  logic                    launch;
  logic [ENGINE_WIDTH-1:0] launch_engine;
  logic                    decide_clk;
  logic                    start_clk;
  logic                    stall_clk;

  fecd_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (decide || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_stall <= 1'b0;
      pending_row <= '0;
      pending_ring_row <= '0;
      pending_phase <= '0;
      pending_engine <= '0;
      tick_count <= '0;
    end else begin
      pending_valid <= decision_start;
      pending_stall <= decision_stall;
      pending_row <= slot_row[decide_phase];
      pending_ring_row <= slot_ring_row[decide_phase];
      pending_phase <= decide_phase;
      pending_engine <= engine_choice;
      tick_count <= tick_count + 4'd1;
    end
  end

  // launches and counts
  fecd_clock_gate u_start_gate (
    .clk         (clk),
    .enable      ((decide && pending_valid) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!rst_n) begin
      launch_engine <= '0;
      engine_tag <= '0;
      count_started <= '0;
    end else begin
      launch_engine <= pending_engine;
      engine_tag <= tick_count;
      count_started <= count_started + 32'd1;
    end
  end

  fecd_clock_gate u_stall_gate (
    .clk         (clk),
    .enable      ((decide && pending_stall) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (stall_clk)
  );

  always_ff @(posedge stall_clk) begin
    if (!rst_n) begin
      count_stalls <= '0;
    end else begin
      count_stalls <= count_stalls + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_start <= 1'b0;
      launch <= '0;
      engine_phase <= '0;
      engine_start <= '0;
    end else begin
      read_start <= decision_start;
      launch <= decide && pending_valid;
      if (decide && pending_valid) begin
        for (int e = 0; e < ENGINES; e++) begin
          if (pending_engine == ENGINE_WIDTH'(e)) begin
            engine_phase[e] <= pending_phase;
          end
        end
      end
      for (int e = 0; e < ENGINES; e++) begin
        engine_start[e] <= launch && launch_engine == ENGINE_WIDTH'(e);
      end
    end
  end

  assign read_phase = pending_phase;
  assign read_row = pending_row;
  assign read_early = !settled;

  // decodes in flight from the tick until their write-back releases them
  for (genvar k = 0; k < FLIGHT_ENTRIES; k++) begin : g_flight
    logic      entry_clk;
    ring_row_t row;
    ring_row_t ring_row;

    fecd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((decide && pending_valid && tick_count == 4'(k)) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        row <= '0;
        ring_row <= '0;
      end else begin
        row <= pending_row;
        ring_row <= pending_ring_row;
      end
    end

    assign flight_row[k] = row;
    assign flight_ring_row[k] = ring_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      for (int k = 0; k < FLIGHT_ENTRIES; k++) begin
        if (decide && pending_valid && tick_count == 4'(k)) begin
          flight_valid[k] <= 1'b1;
        end else if (release_entry[k]) begin
          flight_valid[k] <= 1'b0;
        end
      end
    end
  end

  // finality, checked in the cycles without a slot check
  logic final_clear;
  logic final_checked;
  logic final_advance;

  logic final_clk;

  // a check made for a row that has since become final is dropped
  assign final_advance = final_checked && final_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_clear <= 1'b0;
      final_checked <= 1'b0;
    end else begin
      final_checked <= !lookup && !final_advance && compared_row == final_ring_row;
      final_clear <= frame_valid && row_difference(frame_newest_full, final_row) >= 14'(FINAL_DISTANCE) && !any_touches;
    end
  end

  fecd_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (final_advance || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    if (!rst_n) begin
      final_row <= '0;
      final_ring_row <= '0;
    end else begin
      final_row <= row_increment(final_row);
      final_ring_row <= final_ring_row == 9'd399 ? 9'd0 : final_ring_row + 9'd1;
    end
  end

  // every decode leaves flight by its tick plus 62, before its entry returns
  always_ff @(posedge clk) begin
    if (rst_n && lookup) begin
      assert (!flight_valid[tick_count]);
    end
    if (rst_n && decision_start) begin
      assert (ring400_distance(frame_newest, slot_row[decide_phase]) < 9'(frame_window));
      assert (ring400_distance(frame_newest, slot_row[decide_phase]) + 9'(column_offset(4'd14)) < 9'(FINAL_DISTANCE));
    end
    if (rst_n) begin
      assert (!(clean_set && row_complete && clean_set_row == newest_ring_next));
    end
  end

endmodule
