module flight_monitor
  import fecd_pkg::*;
(
  input logic                            clk,
  input logic                            rst_n,
  input logic                            decide,
  input logic                            pending_valid,
  input logic [3:0]                      tick_count,
  input logic [FLIGHT_ENTRIES-1:0]       release_entry,
  input logic [FLIGHT_ENTRIES-1:0]       flight_valid,
  input ring_row_t [FLIGHT_ENTRIES-1:0]  flight_row
);

  localparam int BOUND = 62;
  localparam int SHOWN_FROM = 55;
  localparam int LONGEST = 255;

  longint cycle = 0;
  longint set_cycle [FLIGHT_ENTRIES];
  bit     overdue [FLIGHT_ENTRIES];
  longint holds [LONGEST + 1];
  longint decodes = 0;
  int     flight_max = 0;
  int     errors = 0;
  int     reused = 0;
  int     unreleased = 0;
  int     stray_releases = 0;

  initial begin
    foreach (holds[h])
      holds[h] = 0;
  end

  // the scheduler sets an entry in the tick cycle of its decode, cycle 0 of the flight. an entry still valid and not
  // released in cycle tick + 62 stays in flight through cycle tick + 63, and is reported at once, a cycle ahead of the
  // scheduler's own check
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle = 0;
      foreach (overdue[k])
        overdue[k] = 1'b0;
    end else begin
      for (int k = 0; k < FLIGHT_ENTRIES; k++) begin
        // hold, the release cycle less the tick cycle
        if (flight_valid[k] && release_entry[k]) begin
          longint hold;
          hold = cycle - set_cycle[k];
          holds[hold > LONGEST ? LONGEST : hold]++;
          decodes++;
          if (hold > flight_max)
            flight_max = int'(hold);
        end else if (flight_valid[k] && cycle - set_cycle[k] >= BOUND && !overdue[k]) begin
          overdue[k] = 1'b1;
          errors++;
          $error("flight entry %0d: the decode of row %0d (modulo 400) from the tick in cycle %0d is still in flight in cycle %0d, %0d cycles after its tick",
                 k, flight_row[k], set_cycle[k], cycle + 1, cycle + 1 - set_cycle[k]);
        end else if (!flight_valid[k] && release_entry[k]) begin
          stray_releases++;
        end

        if (decide && pending_valid && tick_count == 4'(k)) begin
          if (flight_valid[k] && !release_entry[k]) begin
            unreleased++;
            if (cycle - set_cycle[k] > flight_max)
              flight_max = int'(cycle - set_cycle[k]);
          end
          if (flight_valid[k]) begin
            reused++;
            errors++;
            $error("flight entry %0d is set again in cycle %0d while the decode of row %0d (modulo 400) from the tick in cycle %0d is in flight",
                   k, cycle, flight_row[k], set_cycle[k]);
          end
          set_cycle[k] = cycle;
          overdue[k] = 1'b0;
        end
      end
      cycle++;
    end
  end

  // a decode whose entry was taken again, or that is still in flight at the end, counts in flight_max with the
  // cycles seen so far
  function automatic void report;
    longint shorter;
    int     open;
    int     shown;
    shorter = 0;
    for (int h = 0; h < SHOWN_FROM; h++)
      shorter += holds[h];
    open = 0;
    for (int k = 0; k < FLIGHT_ENTRIES; k++) begin
      if (flight_valid[k]) begin
        open++;
        if (cycle - set_cycle[k] > flight_max)
          flight_max = int'(cycle - set_cycle[k]);
      end
    end
    $display("flight: %0d decodes released, %0d still in flight, %0d never released, %0d entries set again while valid, %0d releases of idle entries",
             decodes, open, unreleased, reused, stray_releases);
    $display("flight: hold below %0d cycles: %0d", SHOWN_FROM, shorter);
    shown = flight_max > BOUND ? flight_max : BOUND;
    if (shown > LONGEST)
      shown = LONGEST;
    for (int h = SHOWN_FROM; h <= shown; h++)
      $display("flight: hold %0d cycles: %0d", h, holds[h]);
    $display("FIGURE flight_max %0d", flight_max);
    $display("FIGURE flight_decodes %0d", decodes);
  endfunction

endmodule

bind fecd_scheduler flight_monitor u_flight_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .decide        (decide),
  .pending_valid (pending_valid),
  .tick_count    (tick_count),
  .release_entry (release_entry),
  .flight_valid  (flight_valid),
  .flight_row    (flight_row)
);
