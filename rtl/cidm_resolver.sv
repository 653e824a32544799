module cidm_resolver #(
  parameter int CLASSES = 5
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        allocate_valid,
  input  logic [2:0]                  allocate_sequence,
  input  logic [15:0]                 allocate_tag,
  input  logic [CLASSES-1:0]          allocate_probe,
  input  logic [CLASSES-1:0][4:0]     allocate_length,

  input  logic [7:0]                  bank_valid,
  input  logic [7:0][2:0]             bank_sequence,
  input  logic [7:0][2:0]             bank_class,
  input  logic [7:0]                  bank_hit,
  input  logic [7:0][17:0]            bank_handle,

  input  logic                        store_valid,
  input  logic [2:0]                  store_sequence,
  input  logic [CLASSES-1:0]          store_hit,
  input  logic [CLASSES-1:0][17:0]    store_handle,

  output logic                        res_valid,
  output logic [39:0]                 res_data,
  input  logic                        res_ready,

  output logic                        release_entry,
  output logic                        event_hit,
  output logic                        event_miss
);

  localparam int ENTRIES = 8;
  localparam int PAIRS = CLASSES * (CLASSES - 1) / 2;

  // Bank and store results come a long way, so they are registered on
  // arrival before any decode. Allocation is registered too, since it is
  // needed long before the first result.
  logic                     take_valid;
  logic [2:0]               take_sequence;
  logic [15:0]              take_tag;
  logic [CLASSES-1:0]       take_probe;
  logic [CLASSES-1:0][4:0]  take_length;
  logic [7:0]               arrived_valid;
  logic [7:0][2:0]          arrived_sequence;
  logic [7:0][2:0]          arrived_class;
  logic [7:0]               arrived_hit;
  logic [7:0][17:0]         arrived_handle;
  logic                     found_valid;
  logic [2:0]               found_sequence;
  logic [CLASSES-1:0]       found_hit;
  logic [CLASSES-1:0][17:0] found_handle;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= 1'b0;
      arrived_valid <= '0;
      found_valid <= 1'b0;
    end else begin
      take_valid <= allocate_valid;
      arrived_valid <= bank_valid;
      found_valid <= store_valid;
    end
  end

  always_ff @(posedge clk) begin
    take_sequence <= allocate_sequence;
    take_tag <= allocate_tag;
    take_probe <= allocate_probe;
    take_length <= allocate_length;
    arrived_sequence <= bank_sequence;
    arrived_class <= bank_class;
    arrived_hit <= bank_hit;
    arrived_handle <= bank_handle;
    found_sequence <= store_sequence;
    found_hit <= store_hit;
    found_handle <= store_handle;
  end

  // For every pair of classes, whether the lower one is reported when both
  // hit. The lengths are known at allocation, so the select at the head only
  // has to look at hits.
  function automatic int pair(input int high, input int low);
    return high * (high - 1) / 2 + low;
  endfunction

  logic [PAIRS-1:0] take_lower_wins;

  always_comb begin
    for (int c = 1; c < CLASSES; c++) begin
      for (int d = 0; d < c; d++) begin
        take_lower_wins[pair(c, d)] = take_length[d] >= take_length[c];
      end
    end
  end

  // table, one entry per sequence number
  logic [ENTRIES-1:0]                           entry_valid;
  logic [ENTRIES-1:0][15:0]                     entry_tag;
  logic [ENTRIES-1:0][CLASSES-1:0]              entry_probe;
  logic [ENTRIES-1:0][CLASSES-1:0][4:0]         entry_length;
  logic [ENTRIES-1:0][PAIRS-1:0]                entry_lower_wins;
  logic [ENTRIES-1:0][CLASSES-1:0]              entry_pending_a;
  logic [ENTRIES-1:0][CLASSES-1:0]              entry_pending_b;
  logic [ENTRIES-1:0]                           entry_store_done;
  logic [ENTRIES-1:0][CLASSES-1:0]              entry_hit;
  logic [ENTRIES-1:0][CLASSES-1:0][17:0]        entry_handle;

  // bank results sorted by entry, class and side
  logic [ENTRIES-1:0][CLASSES-1:0]       arrive_a;
  logic [ENTRIES-1:0][CLASSES-1:0]       arrive_b;
  logic [ENTRIES-1:0][CLASSES-1:0]       hit_a;
  logic [ENTRIES-1:0][CLASSES-1:0]       hit_b;
  logic [ENTRIES-1:0][CLASSES-1:0][17:0] handle_a;
  logic [ENTRIES-1:0][CLASSES-1:0][17:0] handle_b;
  logic [ENTRIES-1:0]                    arrive_store;
  logic [ENTRIES-1:0]                    entry_write;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int c = 0; c < CLASSES; c++) begin
        arrive_a[e][c] = 1'b0;
        arrive_b[e][c] = 1'b0;
        hit_a[e][c] = 1'b0;
        hit_b[e][c] = 1'b0;
        handle_a[e][c] = '0;
        handle_b[e][c] = '0;
        for (int b = 0; b < 8; b++) begin
          if (arrived_valid[b] && (arrived_sequence[b] == 3'(e)) && (arrived_class[b] == 3'(c))) begin
            if (b < 4) begin
              arrive_a[e][c] = 1'b1;
              hit_a[e][c] = hit_a[e][c] | arrived_hit[b];
              handle_a[e][c] = handle_a[e][c] | arrived_handle[b];
            end else begin
              arrive_b[e][c] = 1'b1;
              hit_b[e][c] = hit_b[e][c] | arrived_hit[b];
              handle_b[e][c] = handle_b[e][c] | arrived_handle[b];
            end
          end
        end
      end
      arrive_store[e] = found_valid && (found_sequence == 3'(e));
      entry_write[e] = (take_valid && (take_sequence == 3'(e))) || arrive_store[e] || (arrive_a[e] != '0) || (arrive_b[e] != '0);
    end
  end

  // Within a class bucket A outranks bucket B, which outranks the store.
  // Results of one class can arrive in either order, so a later result only
  // replaces an earlier one of lower rank.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    cidm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [15:0]              tag_q;
    logic [CLASSES-1:0]       probe_q;
    logic [CLASSES-1:0][4:0]  length_q;
    logic [PAIRS-1:0]         lower_wins_q;
    logic [CLASSES-1:0]       pending_a_q;
    logic [CLASSES-1:0]       pending_b_q;
    logic                     store_done_q;
    logic [CLASSES-1:0]       hit_q;
    logic [CLASSES-1:0]       from_store_q;
    logic [CLASSES-1:0][17:0] handle_q;

    always_ff @(posedge entry_clk) begin
      if (take_valid && (take_sequence == 3'(e))) begin
        tag_q <= take_tag;
        probe_q <= take_probe;
        length_q <= take_length;
        lower_wins_q <= take_lower_wins;
        pending_a_q <= take_probe;
        pending_b_q <= take_probe;
        store_done_q <= 1'b0;
        hit_q <= '0;
        from_store_q <= '0;
      end else begin
        pending_a_q <= pending_a_q & ~arrive_a[e];
        pending_b_q <= pending_b_q & ~arrive_b[e];
        if (arrive_store[e]) begin
          store_done_q <= 1'b1;
        end
        for (int c = 0; c < CLASSES; c++) begin
          if (arrive_a[e][c] && hit_a[e][c]) begin
            hit_q[c] <= 1'b1;
            from_store_q[c] <= 1'b0;
            handle_q[c] <= handle_a[e][c];
          end else if (arrive_b[e][c] && hit_b[e][c] && (!hit_q[c] || from_store_q[c])) begin
            hit_q[c] <= 1'b1;
            from_store_q[c] <= 1'b0;
            handle_q[c] <= handle_b[e][c];
          end else if (arrive_store[e] && found_hit[c] && !hit_q[c]) begin
            hit_q[c] <= 1'b1;
            from_store_q[c] <= 1'b1;
            handle_q[c] <= found_handle[c];
          end
        end
      end
    end

    assign entry_tag[e] = tag_q;
    assign entry_probe[e] = probe_q;
    assign entry_length[e] = length_q;
    assign entry_lower_wins[e] = lower_wins_q;
    assign entry_pending_a[e] = pending_a_q;
    assign entry_pending_b[e] = pending_b_q;
    assign entry_store_done[e] = store_done_q;
    assign entry_hit[e] = hit_q;
    assign entry_handle[e] = handle_q;
  end

  // Every entry forms its own result, longest hit and lower class on equal
  // length, so that only the finished word is chosen at the head.
  logic [ENTRIES-1:0]              entry_complete;
  logic [ENTRIES-1:0][39:0]        entry_result;
  logic [ENTRIES-1:0][CLASSES-1:0] hits;
  logic [ENTRIES-1:0][CLASSES-1:0] wins;
  logic [ENTRIES-1:0][4:0]         best_length;
  logic [ENTRIES-1:0][17:0]        best_handle;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_complete[e] = entry_valid[e] && (entry_pending_a[e] == '0) && (entry_pending_b[e] == '0) && entry_store_done[e];
      hits[e] = entry_hit[e] & entry_probe[e];
      for (int c = 0; c < CLASSES; c++) begin
        wins[e][c] = hits[e][c];
        for (int d = 0; d < CLASSES; d++) begin
          if (d < c) begin
            wins[e][c] = wins[e][c] & !(hits[e][d] && entry_lower_wins[e][pair(c, d)]);
          end
          if (d > c) begin
            wins[e][c] = wins[e][c] & !(hits[e][d] && !entry_lower_wins[e][pair(d, c)]);
          end
        end
      end
      best_length[e] = '0;
      best_handle[e] = '0;
      for (int c = 0; c < CLASSES; c++) begin
        best_length[e] = best_length[e] | (entry_length[e][c] & {5{wins[e][c]}});
        best_handle[e] = best_handle[e] | (entry_handle[e][c] & {18{wins[e][c]}});
      end
      entry_result[e] = {(hits[e] != '0), best_length[e], best_handle[e], entry_tag[e]};
    end
  end

  // head of the table
  logic [2:0]  head;
  logic        head_ready;
  logic [39:0] head_result;

  assign head_ready = entry_complete[head];
  assign head_result = entry_result[head];

  // Two-entry output buffer, so that the head moves on from registered
  // state alone and res_ready only steers the buffer.
  logic        tail_valid;
  logic [39:0] tail_data;
  logic        push;
  logic        pop;
  logic [39:0] push_data;

  assign push = head_ready && !tail_valid;
  assign pop = res_valid && res_ready;
  assign push_data = head_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (pop) begin
        res_valid <= tail_valid || push;
        tail_valid <= tail_valid && push;
      end else if (push) begin
        res_valid <= 1'b1;
        tail_valid <= res_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (tail_valid) begin
        res_data <= tail_data;
      end else begin
        res_data <= push_data;
      end
    end else if (push && !res_valid) begin
      res_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (pop ? tail_valid : res_valid)) begin
      tail_data <= push_data;
    end
  end

  // entry allocation and release
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      head <= '0;
      release_entry <= 1'b0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (take_valid && (take_sequence == 3'(e))) begin
          entry_valid[e] <= 1'b1;
        end else if (push && (head == 3'(e))) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (push) begin
        head <= head + 3'd1;
      end
      release_entry <= push;
    end
  end

  // counted on the transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      event_hit <= 1'b0;
      event_miss <= 1'b0;
    end else begin
      event_hit <= pop && res_data[39];
      event_miss <= pop && !res_data[39];
    end
  end

endmodule
