module fecd_scheduler
  import fecd_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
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

  assign newest_ring_next = newest_ring == 9'd383 ? 9'd0 : newest_ring + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_rows <= 1'b0;
      newest_full <= row_t'(ROW_COUNT - 1);
      newest_row <= 9'd399;
      newest_ring <= 9'd383;
      settled <= 1'b0;
    end else if (row_complete) begin
      have_rows <= 1'b1;
      newest_full <= row_complete_row;
      newest_row <= newest_row == 9'd399 ? 9'd0 : newest_row + 9'd1;
      newest_ring <= newest_ring_next;
      settled <= settled || row_complete_row >= 14'd399;
    end
  end

  // clean bits, cleared as a row completes and set as its codeword is found clean
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clean_ring <= '0;
    end else begin
      for (int i = 0; i < 384; i++) begin
        if (clean_set && clean_set_row == 9'(i)) begin
          clean_ring[i] <= 1'b1;
        end else if (row_complete && newest_ring_next == 9'(i)) begin
          clean_ring[i] <= 1'b0;
        end
      end
    end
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

  assign next_distance = ring400_distance(newest_row, next_top_row);
  assign next_below = next_distance >= 9'(window) || (!settled && next_distance > newest_row);
  assign new_sweep = !sweep_active || next_below;
  assign base_offset = newest_row[1:0] - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep <= 2'd3;
      top_row <= '0;
      top_ring_row <= '0;
      frame_valid <= 1'b0;
      frame_newest <= '0;
      frame_newest_full <= '0;
      frame_window <= '0;
      frame_settled <= 1'b0;
      frame_distance <= '0;
    end else if (sample) begin
      frame_valid <= have_rows;
      frame_newest <= newest_row;
      frame_newest_full <= newest_full;
      frame_window <= window;
      frame_settled <= settled;
      if (have_rows) begin
        sweep_active <= 1'b1;
        if (new_sweep) begin
          sweep <= sweep + 2'd1;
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
  end

  // the frame's four slots, up to three rows below the top row B - 4j
  localparam logic [3:0][1:0] SLOT_OFFSET = {2'd2, 2'd3, 2'd0, 2'd1};

  ring_row_t [3:0] slot_row;
  ring_row_t [3:0] slot_ring_row;
  logic [3:0]      slot_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_top_row <= '0;
      next_top_ring_row <= '0;
      slot_row <= '0;
      slot_ring_row <= '0;
      slot_open <= '0;
    end else if (slots) begin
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_stall <= 1'b0;
      pending_row <= '0;
      pending_ring_row <= '0;
      pending_phase <= '0;
      pending_engine <= '0;
      read_start <= 1'b0;
      tick_count <= '0;
      launch <= '0;
      launch_engine <= '0;
      engine_tag <= '0;
      engine_phase <= '0;
      engine_start <= '0;
      count_started <= '0;
      count_stalls <= '0;
    end else begin
      read_start <= decision_start;
      if (decide) begin
        pending_valid <= decision_start;
        pending_stall <= decision_stall;
        pending_row <= slot_row[decide_phase];
        pending_ring_row <= slot_ring_row[decide_phase];
        pending_phase <= decide_phase;
        pending_engine <= engine_choice;
        tick_count <= tick_count + 4'd1;
        count_started <= count_started + 32'(pending_valid);
        count_stalls <= count_stalls + 32'(pending_stall);
      end
      launch <= decide && pending_valid;
      if (decide && pending_valid) begin
        launch_engine <= pending_engine;
        engine_tag <= tick_count;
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_row <= '0;
      flight_ring_row <= '0;
    end else begin
      for (int k = 0; k < FLIGHT_ENTRIES; k++) begin
        if (decide && pending_valid && tick_count == 4'(k)) begin
          flight_valid[k] <= 1'b1;
          flight_row[k] <= pending_row;
          flight_ring_row[k] <= pending_ring_row;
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

  // a check made for a row that has since become final is dropped
  assign final_advance = final_checked && final_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_row <= '0;
      final_ring_row <= '0;
      final_clear <= 1'b0;
      final_checked <= 1'b0;
    end else begin
      final_checked <= !lookup && !final_advance && compared_row == final_ring_row;
      final_clear <= frame_valid && row_difference(frame_newest_full, final_row) >= 14'(FINAL_DISTANCE) && !any_touches;
      if (final_advance) begin
        final_row <= row_increment(final_row);
        final_ring_row <= final_ring_row == 9'd399 ? 9'd0 : final_ring_row + 9'd1;
      end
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
