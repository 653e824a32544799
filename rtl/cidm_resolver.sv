module cidm_resolver #(
  parameter int CLASSES = 4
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

  // table, one entry per sequence number
  logic [ENTRIES-1:0]                           entry_valid;
  logic [ENTRIES-1:0][15:0]                     entry_tag;
  logic [ENTRIES-1:0][CLASSES-1:0]              entry_probe;
  logic [ENTRIES-1:0][CLASSES-1:0][4:0]         entry_length;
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
          if (bank_valid[b] && (bank_sequence[b] == 3'(e)) && (bank_class[b] == 3'(c))) begin
            if (b < 4) begin
              arrive_a[e][c] = 1'b1;
              hit_a[e][c] = hit_a[e][c] | bank_hit[b];
              handle_a[e][c] = handle_a[e][c] | bank_handle[b];
            end else begin
              arrive_b[e][c] = 1'b1;
              hit_b[e][c] = hit_b[e][c] | bank_hit[b];
              handle_b[e][c] = handle_b[e][c] | bank_handle[b];
            end
          end
        end
      end
      arrive_store[e] = store_valid && (store_sequence == 3'(e));
      entry_write[e] = (allocate_valid && (allocate_sequence == 3'(e))) || arrive_store[e] || (arrive_a[e] != '0) || (arrive_b[e] != '0);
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
    logic [CLASSES-1:0]       pending_a_q;
    logic [CLASSES-1:0]       pending_b_q;
    logic                     store_done_q;
    logic [CLASSES-1:0]       hit_q;
    logic [CLASSES-1:0]       from_store_q;
    logic [CLASSES-1:0][17:0] handle_q;

    always_ff @(posedge entry_clk) begin
      if (allocate_valid && (allocate_sequence == 3'(e))) begin
        tag_q <= allocate_tag;
        probe_q <= allocate_probe;
        length_q <= allocate_length;
        pending_a_q <= allocate_probe;
        pending_b_q <= allocate_probe;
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
          end else if (arrive_store[e] && store_hit[c] && !hit_q[c]) begin
            hit_q[c] <= 1'b1;
            from_store_q[c] <= 1'b1;
            handle_q[c] <= store_handle[c];
          end
        end
      end
    end

    assign entry_tag[e] = tag_q;
    assign entry_probe[e] = probe_q;
    assign entry_length[e] = length_q;
    assign entry_pending_a[e] = pending_a_q;
    assign entry_pending_b[e] = pending_b_q;
    assign entry_store_done[e] = store_done_q;
    assign entry_hit[e] = hit_q;
    assign entry_handle[e] = handle_q;
  end

  // head of the table
  logic [2:0]                  head;
  logic                        head_ready;
  logic [15:0]                 head_tag;
  logic [CLASSES-1:0]          head_hit;
  logic [CLASSES-1:0][4:0]     head_length;
  logic [CLASSES-1:0][17:0]    head_handle;

  always_comb begin
    head_ready = entry_valid[head] && (entry_pending_a[head] == '0) && (entry_pending_b[head] == '0) && entry_store_done[head];
    head_tag = entry_tag[head];
    head_hit = entry_hit[head] & entry_probe[head];
    head_length = entry_length[head];
    head_handle = entry_handle[head];
  end

  // Longest hit, lower class on equal length. Every pair is compared at
  // once to keep the select shallow.
  logic [CLASSES-1:0] wins;
  logic               any_hit;
  logic [4:0]         best_length;
  logic [17:0]        best_handle;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      wins[c] = head_hit[c];
      for (int d = 0; d < CLASSES; d++) begin
        if (d < c) begin
          wins[c] = wins[c] & !(head_hit[d] && (head_length[d] >= head_length[c]));
        end
        if (d > c) begin
          wins[c] = wins[c] & !(head_hit[d] && (head_length[d] > head_length[c]));
        end
      end
    end
    any_hit = |head_hit;
    best_length = '0;
    best_handle = '0;
    for (int c = 0; c < CLASSES; c++) begin
      best_length = best_length | (head_length[c] & {5{wins[c]}});
      best_handle = best_handle | (head_handle[c] & {18{wins[c]}});
    end
  end

  // Two-entry output buffer, so that the head moves on from registered
  // state alone and res_ready only steers the buffer.
  logic        tail_valid;
  logic [39:0] tail_data;
  logic        push;
  logic        pop;
  logic [39:0] push_data;

  assign push = head_ready && !tail_valid;
  assign pop = res_valid && res_ready;
  assign push_data = {any_hit, best_length, best_handle, head_tag};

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
        if (allocate_valid && (allocate_sequence == 3'(e))) begin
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
