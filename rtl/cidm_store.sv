module cidm_store
  import cidm_pkg::*;
#(
  parameter int CLASSES = 5
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic clear,

  input  logic search_valid,
  input  logic [2:0] search_sequence,
  input  logic [CLASSES-1:0] search_probe,
  input  logic [CLASSES-1:0][4:0] search_length,
  input  logic [CLASSES-1:0][FINGERPRINT_BITS-1:0] search_fingerprint,
  output logic found_valid,
  output logic [2:0] found_sequence,
  output logic [CLASSES-1:0] found_hit,
  output logic [CLASSES-1:0][HANDLE_BITS-1:0] found_handle,

  input  logic lookup_valid,
  input  logic [4:0] lookup_length,
  input  logic [FINGERPRINT_BITS-1:0] lookup_fingerprint,
  output logic lookup_done,
  output logic lookup_hit,
  output logic [3:0] lookup_index,
  output logic [HANDLE_BITS-1:0] lookup_handle,
  output logic free_found,
  output logic [3:0] free_index,

  input  logic write_valid,
  input  logic [3:0] write_index,
  input  logic [ENTRY_BITS-1:0] write_entry,

  output logic [4:0] store_used
);

  // entries
  logic [STORE_ENTRIES-1:0] entry_valid;
  logic [STORE_ENTRIES-1:0][4:0] entry_length;
  logic [STORE_ENTRIES-1:0][FINGERPRINT_BITS-1:0] entry_fingerprint;
  logic [STORE_ENTRIES-1:0][HANDLE_BITS-1:0] entry_handle;
  logic [STORE_ENTRIES-1:0] entry_clk;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      entry_valid <= '0;
    end else if (write_valid) begin
      entry_valid[write_index] <= write_entry[ENTRY_VALID];
    end
  end

  // A write with the valid bit clear (a delete) leaves the fields as they
  // were, so a search that matched the entry a cycle earlier still reads the
  // handle it matched.
  for (genvar e = 0; e < STORE_ENTRIES; e++) begin : g_entry
    cidm_clock_gate u_clock_gate (
      .clk(clk),
      .enable(write_valid && !clear && write_index == 4'(e) && write_entry[ENTRY_VALID]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [4:0] stored_length;
    logic [FINGERPRINT_BITS-1:0] stored_fingerprint;
    logic [HANDLE_BITS-1:0] stored_handle;

    always_ff @(posedge entry_clk[e]) begin
      stored_length <= write_entry[ENTRY_LENGTH_HI:ENTRY_LENGTH_LO];
      stored_fingerprint <= write_entry[ENTRY_FINGERPRINT_HI:ENTRY_FINGERPRINT_LO];
      stored_handle <= write_entry[ENTRY_HANDLE_HI:ENTRY_HANDLE_LO];
    end

    assign entry_length[e] = stored_length;
    assign entry_fingerprint[e] = stored_fingerprint;
    assign entry_handle[e] = stored_handle;
  end

  // header search compare
  logic [CLASSES-1:0][STORE_ENTRIES-1:0] search_match;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      for (int e = 0; e < STORE_ENTRIES; e++) begin
        search_match[c][e] = search_probe[c] && entry_valid[e] &&
                             entry_length[e] == search_length[c] &&
                             entry_fingerprint[e] == search_fingerprint[c];
      end
    end
  end

  logic search_stage_valid;
  logic [2:0] search_stage_sequence;
  logic [CLASSES-1:0][STORE_ENTRIES-1:0] search_stage_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_stage_valid <= 1'b0;
    end else begin
      search_stage_valid <= search_valid;
    end
  end

  always_ff @(posedge clk) begin
    search_stage_sequence <= search_sequence;
    search_stage_match <= search_match;
  end

  // lowest matching entry per class
  logic [CLASSES-1:0] search_hit;
  logic [CLASSES-1:0][HANDLE_BITS-1:0] search_handle;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [STORE_ENTRIES-1:0] first;
      first = search_stage_match[c] & ~(search_stage_match[c] - 1'b1);
      search_hit[c] = |search_stage_match[c];
      search_handle[c] = '0;
      for (int e = 0; e < STORE_ENTRIES; e++) begin
        search_handle[c] = search_handle[c] | ({HANDLE_BITS{first[e]}} & entry_handle[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= search_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    found_sequence <= search_stage_sequence;
    found_hit <= search_hit;
    found_handle <= search_handle;
  end

  // learn lookup compare
  logic [STORE_ENTRIES-1:0] lookup_match;

  always_comb begin
    for (int e = 0; e < STORE_ENTRIES; e++) begin
      lookup_match[e] = entry_valid[e] &&
                        entry_length[e] == lookup_length &&
                        entry_fingerprint[e] == lookup_fingerprint;
    end
  end

  logic lookup_stage_valid;
  logic [STORE_ENTRIES-1:0] lookup_stage_match;
  logic [STORE_ENTRIES-1:0] lookup_stage_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_stage_valid <= 1'b0;
    end else begin
      lookup_stage_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_stage_match <= lookup_match;
    lookup_stage_free <= ~entry_valid;
  end

  // lowest match and lowest free entry
  logic [3:0] match_index;
  logic [3:0] empty_index;
  logic [HANDLE_BITS-1:0] match_handle;

  always_comb begin
    match_index = '0;
    empty_index = '0;
    for (int e = STORE_ENTRIES - 1; e >= 0; e--) begin
      if (lookup_stage_match[e]) begin
        match_index = 4'(e);
      end
      if (lookup_stage_free[e]) begin
        empty_index = 4'(e);
      end
    end
    match_handle = entry_handle[match_index];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_done <= 1'b0;
    end else begin
      lookup_done <= lookup_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_hit <= |lookup_stage_match;
    lookup_index <= match_index;
    lookup_handle <= match_handle;
    free_found <= |lookup_stage_free;
    free_index <= empty_index;
  end

  // occupancy
  logic [4:0] used_count;

  always_comb begin
    used_count = '0;
    for (int e = 0; e < STORE_ENTRIES; e++) begin
      used_count = used_count + 5'(entry_valid[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_used <= '0;
    end else begin
      store_used <= used_count;
    end
  end

endmodule
