module cidm_store_tb;
  import cidm_pkg::*;

  parameter int CLASSES = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic clear = 1'b0;
  logic search_valid = 1'b0;
  logic [2:0] search_sequence = '0;
  logic [CLASSES-1:0] search_probe = '0;
  logic [CLASSES-1:0][4:0] search_length = '0;
  logic [CLASSES-1:0][FINGERPRINT_BITS-1:0] search_fingerprint = '0;
  logic found_valid;
  logic [2:0] found_sequence;
  logic [CLASSES-1:0] found_hit;
  logic [CLASSES-1:0][HANDLE_BITS-1:0] found_handle;
  logic lookup_valid = 1'b0;
  logic [4:0] lookup_length = '0;
  logic [FINGERPRINT_BITS-1:0] lookup_fingerprint = '0;
  logic lookup_done;
  logic lookup_hit;
  logic [3:0] lookup_index;
  logic [HANDLE_BITS-1:0] lookup_handle;
  logic free_found;
  logic [3:0] free_index;
  logic write_valid = 1'b0;
  logic [3:0] write_index = '0;
  logic [ENTRY_BITS-1:0] write_entry = '0;
  logic [4:0] store_used;

  cidm_store #(.CLASSES(CLASSES)) dut (.*);

  always #1 clk = ~clk;

  // reference model
  logic model_valid [STORE_ENTRIES];
  logic [4:0] model_length [STORE_ENTRIES];
  logic [FINGERPRINT_BITS-1:0] model_fingerprint [STORE_ENTRIES];
  logic [HANDLE_BITS-1:0] model_handle [STORE_ENTRIES];

  // key pool, with shared fingerprints at different lengths
  logic [4:0] pool_length [12];
  logic [FINGERPRINT_BITS-1:0] pool_fingerprint [12];

  typedef struct {
    logic valid;
    logic [2:0] sequence_number;
    int first [CLASSES];
    logic [CLASSES-1:0][HANDLE_BITS-1:0] handle;
  } search_t;

  typedef struct {
    logic valid;
    int first;
    int free;
    logic [HANDLE_BITS-1:0] handle;
  } lookup_t;

  search_t search_pipe [2];
  lookup_t lookup_pipe [2];
  int errors = 0;
  int hits = 0;
  int lookups_hit = 0;
  int full_seen = 0;
  int previous_used = 0;

  function automatic int find_match(logic [4:0] length, logic [FINGERPRINT_BITS-1:0] fingerprint);
    for (int e = 0; e < STORE_ENTRIES; e++) begin
      if (model_valid[e] && model_length[e] == length && model_fingerprint[e] == fingerprint) begin
        return e;
      end
    end
    return -1;
  endfunction

  function automatic int find_free();
    for (int e = 0; e < STORE_ENTRIES; e++) begin
      if (!model_valid[e]) begin
        return e;
      end
    end
    return -1;
  endfunction

  function automatic int used();
    int count = 0;
    for (int e = 0; e < STORE_ENTRIES; e++) begin
      count += int'(model_valid[e]);
    end
    return count;
  endfunction

  task automatic fail(string what);
    if (errors < 20) begin
      $display("BENCH FAIL %s at %0t", what, $time);
    end
    errors++;
  endtask

  initial begin
    for (int k = 0; k < 12; k++) begin
      pool_length[k] = 5'(1 + $urandom % 20);
      pool_fingerprint[k] = {8'($urandom), 32'($urandom)};
    end
    pool_fingerprint[1] = pool_fingerprint[0];
    pool_length[1] = pool_length[0] == 5'd20 ? 5'd1 : pool_length[0] + 5'd1;
    pool_fingerprint[3] = pool_fingerprint[2] ^ 40'h1;
    pool_length[3] = pool_length[2];
    for (int e = 0; e < STORE_ENTRIES; e++) begin
      model_valid[e] = 1'b0;
    end
    for (int s = 0; s < 2; s++) begin
      search_pipe[s].valid = 1'b0;
      lookup_pipe[s].valid = 1'b0;
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < 30000; cycle++) begin
      @(negedge clk);

      // the write and clear of the last cycle took effect at this edge
      if (clear) begin
        for (int e = 0; e < STORE_ENTRIES; e++) begin
          model_valid[e] = 1'b0;
        end
      end else if (write_valid) begin
        model_valid[write_index] = write_entry[ENTRY_VALID];
        if (write_entry[ENTRY_VALID]) begin
          model_length[write_index] = write_entry[ENTRY_LENGTH_HI:ENTRY_LENGTH_LO];
          model_fingerprint[write_index] = write_entry[ENTRY_FINGERPRINT_HI:ENTRY_FINGERPRINT_LO];
          model_handle[write_index] = write_entry[ENTRY_HANDLE_HI:ENTRY_HANDLE_LO];
        end
      end

      // outputs of requests presented two cycles ago
      if (found_valid !== search_pipe[1].valid) begin
        fail("found_valid");
      end else if (found_valid) begin
        if (found_sequence !== search_pipe[1].sequence_number) begin
          fail("found_sequence");
        end
        for (int c = 0; c < CLASSES; c++) begin
          if (found_hit[c] !== (search_pipe[1].first[c] >= 0)) begin
            fail($sformatf("found_hit class %0d", c));
          end else if (found_hit[c] && found_handle[c] !== search_pipe[1].handle[c]) begin
            fail($sformatf("found_handle class %0d", c));
          end
          hits += int'(found_hit[c]);
        end
      end
      if (lookup_done !== lookup_pipe[1].valid) begin
        fail("lookup_done");
      end else if (lookup_done) begin
        if (lookup_hit !== (lookup_pipe[1].first >= 0)) begin
          fail("lookup_hit");
        end else if (lookup_hit && (lookup_index !== 4'(lookup_pipe[1].first) || lookup_handle !== lookup_pipe[1].handle)) begin
          fail("lookup_index or handle");
        end
        if (free_found !== (lookup_pipe[1].free >= 0)) begin
          fail("free_found");
        end else if (free_found && free_index !== 4'(lookup_pipe[1].free)) begin
          fail("free_index");
        end
        lookups_hit += int'(lookup_hit);
        full_seen += int'(!free_found);
      end
      if (int'(store_used) != previous_used) begin
        fail("store_used");
      end
      previous_used = used();

      // handles are read in the second stage, from the entries as they are now
      for (int c = 0; c < CLASSES; c++) begin
        if (search_pipe[0].valid && search_pipe[0].first[c] >= 0) begin
          search_pipe[0].handle[c] = model_handle[search_pipe[0].first[c]];
        end
      end
      if (lookup_pipe[0].valid && lookup_pipe[0].first >= 0) begin
        lookup_pipe[0].handle = model_handle[lookup_pipe[0].first];
      end
      search_pipe[1] = search_pipe[0];
      lookup_pipe[1] = lookup_pipe[0];

      // new search
      search_valid = ($urandom % 4 != 0);
      search_sequence = 3'($urandom);
      search_pipe[0].valid = search_valid;
      search_pipe[0].sequence_number = search_sequence;
      for (int c = 0; c < CLASSES; c++) begin
        automatic int k = $urandom % 12;
        search_probe[c] = ($urandom % 6 != 0);
        search_length[c] = pool_length[k];
        search_fingerprint[c] = pool_fingerprint[k];
        search_pipe[0].first[c] = search_probe[c] ? find_match(pool_length[k], pool_fingerprint[k]) : -1;
      end

      // new lookup
      lookup_valid = ($urandom % 3 == 0);
      begin
        automatic int k = $urandom % 12;
        lookup_length = pool_length[k];
        lookup_fingerprint = pool_fingerprint[k];
        lookup_pipe[0].valid = lookup_valid;
        lookup_pipe[0].first = find_match(pool_length[k], pool_fingerprint[k]);
        lookup_pipe[0].free = find_free();
      end

      // new write, as the learn engine makes them
      write_valid = 1'b0;
      clear = ($urandom % 400 == 0);
      case ($urandom % 6)
        0, 1: begin
          automatic int k = $urandom % 12;
          automatic int e = $urandom % STORE_ENTRIES;
          if (!model_valid[e]) begin
            write_valid = 1'b1;
            write_index = 4'(e);
            write_entry = make_entry(1'b1, pool_length[k], pool_fingerprint[k], 18'($urandom));
          end
        end
        2: begin
          automatic int e = $urandom % STORE_ENTRIES;
          if (model_valid[e]) begin
            write_valid = 1'b1;
            write_index = 4'(e);
            write_entry = make_entry(1'b1, model_length[e], model_fingerprint[e], 18'($urandom));
          end
        end
        3: begin
          automatic int e = $urandom % STORE_ENTRIES;
          if (model_valid[e] && $urandom % 2 == 0) begin
            write_valid = 1'b1;
            write_index = 4'(e);
            write_entry = make_entry(1'b0, model_length[e], model_fingerprint[e], 18'($urandom));
          end
        end
        default: begin
        end
      endcase
    end

    $display("store: class hits %0d, lookup hits %0d, lookups with no free entry %0d", hits, lookups_hit, full_seen);
    if (hits == 0 || lookups_hit == 0 || full_seen == 0) begin
      fail("coverage");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #500000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
