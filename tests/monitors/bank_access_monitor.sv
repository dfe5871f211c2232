module bank_access_monitor
  import fecd_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input logic clk,
  input logic rst_n
);

  localparam int SLOTS = 16;

  // access kinds, counted for every bank
  localparam int ENABLED = 0;
  localparam int DECODE_READ = 1;
  localparam int INGRESS_WRITE = 2;
  localparam int FLAG_CLEAR = 3;
  localparam int ANCHOR_WRITE = 4;
  localparam int WRITEBACK_WRITE = 5;
  localparam int WRITEBACK_READ = 6;
  localparam int EGRESS_READ = 7;
  localparam int UNCLASSIFIED = 8;
  localparam int UNCHANGED = 9;
  localparam int OVERWRITTEN = 13;
  localparam int KINDS = 17;

  // events
  localparam int CYCLES = 0;
  localparam int ROWS_ACCEPTED = 1;
  localparam int ROWS_SENT = 2;
  localparam int DECODES_STARTED = 3;
  localparam int VIRTUAL_SKIPPED = 4;
  localparam int CLEAN = 5;
  localparam int CORRECTED = 6;
  localparam int MISCORRECTED = 7;
  localparam int UNCORRECTABLE = 8;
  localparam int CORRECTED_WORDS = 9;
  localparam int DISCARDED_WORDS = 10;
  localparam int DROPPED_READS = 11;
  localparam int REPEATED_READS = 12;
  localparam int EGRESS_DISCARDS = 13;
  localparam int KIND_MISMATCH = 14;
  localparam int HEADER_READ_A = 15;
  localparam int HEADER_READ_B = 16;
  localparam int FLAG_WRITES = 17;
  localparam int EVENTS = 29;

  function automatic string kind_name(input int kind);
    string names [KINDS] = '{"enabled", "decode_read", "ingress_write", "flag_clear", "anchor_write",
                             "writeback_write", "writeback_read", "egress_read", "unclassified",
                             "unchanged_ingress_write", "unchanged_flag_clear", "unchanged_anchor_write",
                             "unchanged_writeback_write", "overwritten_ingress_write", "overwritten_flag_clear",
                             "overwritten_anchor_write", "overwritten_writeback_write"};
    return names[kind];
  endfunction

  function automatic string event_name(input int index);
    string names [EVENTS] = '{"cycles", "rows_accepted", "rows_sent", "decodes_started", "virtual_skipped",
                              "clean_codewords", "decodes_corrected", "decodes_miscorrected",
                              "decodes_uncorrectable", "corrected_words", "discarded_words", "dropped_reads",
                              "repeated_reads", "egress_discards", "kind_mismatch",
                              "header_read_a", "header_read_b",
                              "flag_clear_a", "flag_clear_a_unchanged", "flag_clear_a_overwritten",
                              "flag_clear_b", "flag_clear_b_unchanged", "flag_clear_b_overwritten",
                              "anchor_write_a", "anchor_write_a_unchanged", "anchor_write_a_overwritten",
                              "anchor_write_b", "anchor_write_b_unchanged", "anchor_write_b_overwritten"};
    return names[index];
  endfunction

  function automatic string bank_name(input int bank);
    return bank < DATA_BANKS ? $sformatf("u_bank_%02d", bank) : $sformatf("u_flag_%0d", bank - DATA_BANKS);
  endfunction

  // flag-word events of a clear or an anchor write, for word A or B
  function automatic int flag_event(input int kind, input int half);
    return FLAG_WRITES + 6 * (kind == ANCHOR_WRITE) + 3 * half;
  endfunction

  longint unsigned bank_count [BANKS][KINDS];
  longint unsigned event_count [EVENTS];
  longint unsigned opened_bank [BANKS][KINDS];
  longint unsigned opened_event [EVENTS];
  longint unsigned closed_bank [BANKS][KINDS];
  longint unsigned closed_event [EVENTS];
  bit              opened;
  bit              closed;
  longint unsigned opened_cycle;
  longint unsigned closed_cycle;

  // kind of each bank's access, from the grants a cycle ahead
  logic [BANKS-1:0][3:0] kind_next;
  logic [BANKS-1:0][3:0] kind;

  for (genvar b = 0; b < BANKS; b++) begin : g_kind
    logic       decode;
    logic [5:0] write_grant;
    logic [2:0] read_grant;

    if (b < DATA_BANKS) begin : g_data
      assign decode = u_buffer.decode_hit[b];
    end else begin : g_flag
      assign decode = 1'b0;
    end

    assign write_grant = u_buffer.bank_write_grant[b];
    assign read_grant = u_buffer.bank_read_grant[b];

    always_comb begin
      if (decode) begin
        kind_next[b] = DECODE_READ;
      end else if (write_grant[0] || write_grant[1]) begin
        kind_next[b] = INGRESS_WRITE;
      end else if (write_grant[2]) begin
        kind_next[b] = FLAG_CLEAR;
      end else if (write_grant[3]) begin
        kind_next[b] = ANCHOR_WRITE;
      end else if (write_grant[4] || write_grant[5]) begin
        kind_next[b] = WRITEBACK_WRITE;
      end else if (read_grant[0] || read_grant[1]) begin
        kind_next[b] = WRITEBACK_READ;
      end else if (read_grant[2]) begin
        kind_next[b] = EGRESS_READ;
      end else begin
        kind_next[b] = UNCLASSIFIED;
      end
    end

    always @(posedge clk) begin
      kind[b] <= kind_next[b];
    end
  end

  // virtual words below the first row, which no lane reads
  logic [3:0] skipped;

  for (genvar q = 0; q < 4; q++) begin : g_lane
    assign skipped[q] = u_buffer.g_sequencer[q].active && u_buffer.g_sequencer[q].below;
  end

  // write-back words by decode, and the reads of each slot
  logic [ENGINES-1:0][4:0]  corrected_words;
  logic [ENGINES-1:0][4:0]  discarded_words;
  logic [ENGINES-1:0][4:0]  dropped_reads;
  logic [ENGINES-1:0][4:0]  repeated_reads;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [SLOTS-1:0] allocate;
    logic [SLOTS-1:0] recent_read;
    logic             search;
    logic             search_start;
    logic             parity;
    logic             decided;
    logic             commit;
    logic [1:0][4:0]  words;
    logic [1:0][4:0]  words_now;
    logic [SLOTS-1:0] restart;
    logic [SLOTS-1:0] discard;
    logic [SLOTS-1:0] occupied;
    logic [SLOTS-1:0] read_seen;
    logic [SLOTS-1:0] discarded;

    assign allocate = u_writeback.g_unit[e].allocate_virtual | u_writeback.g_unit[e].allocate_real;
    assign recent_read = u_writeback.g_unit[e].recent_read;
    assign search = u_writeback.search_valid[e];
    assign search_start = u_writeback.g_unit[e].search_start;
    assign parity = u_writeback.g_unit[e].search_parity;
    assign decided = u_writeback.g_unit[e].decided_now;
    assign commit = u_writeback.g_unit[e].found_commit;

    // a read of a discarded word is dropped at the decision, or as it is granted when that comes later. a read
    // that lands as its slot is taken again belongs to the word before, since a new word is read two cycles on
    always_comb begin
      for (int p = 0; p < 2; p++) begin
        words_now[p] = search_start ? 5'd0 : words[p];
        for (int i = 0; i < SLOTS / 2; i++) begin
          words_now[p] = words_now[p] + 5'(allocate[p * SLOTS / 2 + i]);
        end
      end
      corrected_words[e] = decided && commit ? words_now[parity] : 5'd0;
      discarded_words[e] = decided && !commit ? words_now[parity] : 5'd0;
      dropped_reads[e] = '0;
      repeated_reads[e] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        restart[i] = search_start && parity == 1'(i / (SLOTS / 2));
        discard[i] = decided && !commit && parity == 1'(i / (SLOTS / 2)) && (occupied[i] || allocate[i]);
        dropped_reads[e] = dropped_reads[e] + 5'(discard[i] && !allocate[i] && (read_seen[i] || recent_read[i]));
        dropped_reads[e] = dropped_reads[e] + 5'(discarded[i] && recent_read[i]);
        repeated_reads[e] = repeated_reads[e] + 5'(recent_read[i] && read_seen[i] && !allocate[i]);
      end
    end

    always @(posedge clk) begin
      if (!rst_n) begin
        words <= '0;
        occupied <= '0;
        read_seen <= '0;
        discarded <= '0;
      end else begin
        if (search) begin
          words[parity] <= words_now[parity];
        end
        occupied <= (occupied & ~restart | allocate) & ~discard;
        read_seen <= (read_seen | recent_read) & ~allocate;
        discarded <= discarded & ~allocate | discard;
      end
    end
  end

  // last word written to each address, and whether a read has taken it since
  logic [63:0] shadow [BANKS][256];
  bit          known [BANKS][256];
  bit          unread [BANKS][256];
  int          last_kind [BANKS][256];

  initial begin
    foreach (known[b, a]) begin
      known[b][a] = 1'b0;
      unread[b][a] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      event_count[CYCLES]++;

      // accesses, at the cycle the macro's clock runs
      for (int b = 0; b < BANKS; b++) begin
        if (u_buffer.bank_enable[b]) begin
          int          address;
          int          access;
          int          half;
          logic [63:0] data;
          address = int'(u_buffer.bank_address[b]);
          access = int'(kind[b]);
          half = b < DATA_BANKS ? 0 : (3 * address + b - DATA_BANKS) % 2;
          data = u_buffer.bank_data[b];
          bank_count[b][ENABLED]++;
          bank_count[b][access]++;
          if (u_buffer.bank_write[b]) begin
            if (access < INGRESS_WRITE || access > WRITEBACK_WRITE) begin
              event_count[KIND_MISMATCH]++;
            end else begin
              bit same;
              same = known[b][address] && !$isunknown(data) && shadow[b][address] === data;
              if (same) begin
                bank_count[b][UNCHANGED + access - INGRESS_WRITE]++;
              end
              if (unread[b][address]) begin
                bank_count[b][OVERWRITTEN + last_kind[b][address] - INGRESS_WRITE]++;
              end
              if (access == FLAG_CLEAR || access == ANCHOR_WRITE) begin
                event_count[flag_event(access, half)]++;
                if (same) begin
                  event_count[flag_event(access, half) + 1]++;
                end
              end
              if (unread[b][address] && (last_kind[b][address] == FLAG_CLEAR || last_kind[b][address] == ANCHOR_WRITE)) begin
                event_count[flag_event(last_kind[b][address], half) + 2]++;
              end
              shadow[b][address] = data;
              known[b][address] = !$isunknown(data);
              unread[b][address] = 1'b1;
              last_kind[b][address] = access;
            end
          end else begin
            if (access != DECODE_READ && access != WRITEBACK_READ && access != EGRESS_READ) begin
              event_count[KIND_MISMATCH]++;
            end
            unread[b][address] = 1'b0;
            if (b >= DATA_BANKS && access == EGRESS_READ) begin
              event_count[HEADER_READ_A + half]++;
            end
          end
        end
      end

      // events that set the need
      event_count[ROWS_ACCEPTED] += longint'(u_buffer.row_accepted);
      event_count[ROWS_SENT] += longint'(u_egress.row_done);
      event_count[DECODES_STARTED] += longint'(u_buffer.read_start);
      event_count[VIRTUAL_SKIPPED] += longint'($countones(skipped));
      event_count[EGRESS_DISCARDS] += longint'(u_egress.return_valid && u_egress.discard);
      for (int e = 0; e < ENGINES; e++) begin
        event_count[CLEAN] += longint'(u_writeback.clean_valid[e] && u_writeback.clean[e]);
        event_count[CORRECTED] += longint'(u_writeback.unit_corrected[e]);
        event_count[MISCORRECTED] += longint'(u_writeback.unit_miscorrected[e]);
        event_count[UNCORRECTABLE] += longint'(u_writeback.unit_uncorrectable[e]);
        event_count[CORRECTED_WORDS] += longint'(corrected_words[e]);
        event_count[DISCARDED_WORDS] += longint'(discarded_words[e]);
        event_count[DROPPED_READS] += longint'(dropped_reads[e]);
        event_count[REPEATED_READS] += longint'(repeated_reads[e]);
      end

      // steady state, from the row that ends the egress warm-up to the last row that ingress accepts
      // the first rows are left out because their headers read up to 16 flag words each
      if (!opened && u_egress.row_done && u_egress.sent_warm_next == u_egress.WARM_ROWS) begin
        opened = 1'b1;
        opened_cycle = event_count[CYCLES];
        opened_bank = bank_count;
        opened_event = event_count;
      end
      if (opened && u_buffer.row_accepted) begin
        closed = 1'b1;
        closed_cycle = event_count[CYCLES];
        closed_bank = bank_count;
        closed_event = event_count;
      end
    end
  end

  // counts, written when the run ends
  final begin
    string path;
    int    file;
    if ($value$plusargs("bank_accesses=%s", path)) begin
      file = $fopen(path, "w");
    end else begin
      file = 32'h8000_0001;
    end
    $fdisplay(file, "engines %0d", ENGINES);
    if (closed) begin
      $fdisplay(file, "window steady %0d %0d", opened_cycle, closed_cycle);
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < KINDS; k++) begin
          $fdisplay(file, "steady %s %s %0d", bank_name(b), kind_name(k), closed_bank[b][k] - opened_bank[b][k]);
        end
      end
      for (int i = 0; i < EVENTS; i++) begin
        $fdisplay(file, "steady event %s %0d", event_name(i), closed_event[i] - opened_event[i]);
      end
    end
    $fdisplay(file, "window whole 0 %0d", event_count[CYCLES]);
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < KINDS; k++) begin
        $fdisplay(file, "whole %s %s %0d", bank_name(b), kind_name(k), bank_count[b][k]);
      end
    end
    for (int i = 0; i < EVENTS; i++) begin
      $fdisplay(file, "whole event %s %0d", event_name(i), event_count[i]);
    end
    if (file != 32'h8000_0001) begin
      $fclose(file);
    end
  end

endmodule

bind thames_fecd bank_access_monitor #(.ENGINES(ENGINES)) u_bank_access_monitor (
  .clk   (clk_core),
  .rst_n (rst_n)
);
