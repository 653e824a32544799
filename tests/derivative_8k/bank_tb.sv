module cidm_bank_tb;
  import cidm_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic request_valid = 1'b0;
  logic request_learn = 1'b0;
  logic request_write = 1'b0;
  logic [7:0] request_row = '0;
  logic [FINGERPRINT_BITS-1:0] request_fingerprint = '0;
  logic [4:0] request_length = '0;
  logic [2:0] request_sequence = '0;
  logic [2:0] request_class = '0;
  logic [WRITE_BITS-1:0] write_data = '0;
  logic clear_write = 1'b0;
  logic [7:0] clear_row = '0;
  logic result_valid;
  logic [2:0] result_sequence;
  logic [2:0] result_class;
  logic result_hit;
  logic [HANDLE_BITS-1:0] result_handle;
  logic learn_read_valid;
  logic [LEARN_READ_BITS-1:0] learn_read_data;
  logic write_done;

  cidm_bank dut (.*);

  always #1 clk = ~clk;

  typedef enum {IDLE, PROBE, LEARN_READ, LEARN_WRITE} access_t;

  typedef struct {
    access_t kind;
    int row;
    logic [4:0] length;
    logic [FINGERPRINT_BITS-1:0] fingerprint;
    logic [2:0] sequence_number;
    logic [2:0] class_number;
    logic [ROW_BITS-1:0] data;
    logic [BUCKET_SLOTS-1:0] used;
    logic [BUCKET_SLOTS-1:0] match;
    int first;
    logic [HANDLE_BITS-1:0] handle;
  } access_record_t;

  // rows as the bank holds them
  logic [ROW_BITS-1:0] rows [256];

  access_record_t pipe [3];
  logic [WRITE_BITS-1:0] write_stage [2];
  int seed = 1;
  int errors = 0;
  string first_error;
  int probe_subsets [16];
  int learn_subsets [16];
  int random_multiple = 0;

  function automatic void fail(string message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
    if (errors <= 10) begin
      $display("ERROR: %s", message);
    end
  endfunction

  function automatic logic [HANDLE_BITS-1:0] new_handle();
    return HANDLE_BITS'(1 + $urandom % ((1 << HANDLE_BITS) - 1));
  endfunction

  function automatic string slots_text(logic [BUCKET_SLOTS-1:0] slots);
    string text = "";
    if (slots == '0) begin
      return "no slot";
    end
    for (int s = 0; s < BUCKET_SLOTS; s++) begin
      if (slots[s]) begin
        text = (text == "") ? $sformatf("%0d", s) : $sformatf("%s,%0d", text, s);
      end
    end
    return ($countones(slots) == 1) ? {"slot ", text} : {"slots ", text};
  endfunction

  // expected outcome, from the row as it stands when the access is driven
  function automatic access_record_t expect_access(access_t kind, int row, logic [4:0] length,
                                                   logic [FINGERPRINT_BITS-1:0] fingerprint);
    access_record_t record;
    logic [BUCKET_SLOTS-1:0] lowest;
    record.kind = kind;
    record.row = row;
    record.length = length;
    record.fingerprint = fingerprint;
    record.sequence_number = '0;
    record.class_number = '0;
    record.data = rows[row];
    for (int s = 0; s < BUCKET_SLOTS; s++) begin
      logic [ENTRY_BITS-1:0] entry;
      entry = rows[row][ENTRY_BITS*s +: ENTRY_BITS];
      record.used[s] = entry[ENTRY_VALID];
      record.match[s] = entry[ENTRY_VALID] && entry[ENTRY_LENGTH_HI:ENTRY_FINGERPRINT_LO] == {length, fingerprint};
    end

    // the two's complement keeps only the lowest set bit
    lowest = record.match & (~record.match + 1'b1);
    record.first = (lowest == '0) ? -1 : $clog2(lowest);
    record.handle = (record.first < 0) ? '0 : rows[row][ENTRY_BITS*record.first +: HANDLE_BITS];
    return record;
  endfunction

  function automatic string describe(access_record_t record);
    case (record.kind)
      PROBE: return $sformatf("probe of row %0d with its key in %s", record.row, slots_text(record.match));
      LEARN_READ: return $sformatf("learn read of row %0d with its key in %s", record.row, slots_text(record.match));
      LEARN_WRITE: return $sformatf("learn write of row %0d", record.row);
      default: return "idle cycle";
    endcase
  endfunction

  // the slot whose handle a result carries
  function automatic string handle_text(access_record_t record, logic [HANDLE_BITS-1:0] handle);
    for (int s = 0; s < BUCKET_SLOTS; s++) begin
      if (record.match[s] && record.data[ENTRY_BITS*s +: HANDLE_BITS] == handle) begin
        return $sformatf("0x%05h of slot %0d", handle, s);
      end
    end
    for (int s = 0; s < BUCKET_SLOTS; s++) begin
      if (record.data[ENTRY_BITS*s +: HANDLE_BITS] == handle) begin
        return $sformatf("0x%05h of unmatched slot %0d", handle, s);
      end
    end
    return $sformatf("0x%05h of no slot", handle);
  endfunction

  function automatic string expected_handle_text(access_record_t record);
    if (record.first < 0) begin
      return "0 with no match";
    end
    return $sformatf("0x%05h of slot %0d", record.handle, record.first);
  endfunction

  function automatic void check(access_record_t record);
    string what;
    logic [HANDLE_BITS-1:0] learn_handle;
    logic [BUCKET_SLOTS-1:0] learn_used;
    logic [BUCKET_SLOTS-1:0] learn_match;
    what = describe(record);
    {learn_handle, learn_used, learn_match} = learn_read_data;

    if (result_valid !== (record.kind == PROBE)) begin
      fail($sformatf("%s: result_valid %b", what, result_valid));
    end
    if (learn_read_valid !== (record.kind == LEARN_READ)) begin
      fail($sformatf("%s: learn_read_valid %b", what, learn_read_valid));
    end
    if (write_done !== (record.kind == LEARN_WRITE)) begin
      fail($sformatf("%s: write_done %b", what, write_done));
    end

    if (record.kind == PROBE && result_valid === 1'b1) begin
      if (result_hit !== (record.match != '0)) begin
        fail($sformatf("%s: result_hit %b, expected %b", what, result_hit, record.match != '0));
      end
      if (result_handle !== record.handle) begin
        fail($sformatf("%s: result_handle %s, expected %s", what, handle_text(record, result_handle),
                       expected_handle_text(record)));
      end
      if (result_sequence !== record.sequence_number || result_class !== record.class_number) begin
        fail($sformatf("%s: result_sequence %0d and result_class %0d, expected %0d and %0d", what, result_sequence,
                       result_class, record.sequence_number, record.class_number));
      end
      probe_subsets[record.match]++;
    end

    if (record.kind == LEARN_READ && learn_read_valid === 1'b1) begin
      if (learn_used !== record.used) begin
        fail($sformatf("%s: learn used flags %b, expected %b", what, learn_used, record.used));
      end
      if (learn_match !== record.match) begin
        fail($sformatf("%s: learn match flags %b, expected %b", what, learn_match, record.match));
      end
      if (learn_handle !== record.handle) begin
        fail($sformatf("%s: learn first handle %s, expected %s", what, handle_text(record, learn_handle),
                       expected_handle_text(record)));
      end
      learn_subsets[record.match]++;
    end
  endfunction

  // One access per cycle, driven at the falling edge as the router's registers give it. Results
  // come three falling edges later. A learn write's data follows two cycles after its request.
  task automatic step(access_record_t record, logic [WRITE_BITS-1:0] data = '0);
    @(negedge clk);
    check(pipe[2]);
    pipe[2] = pipe[1];
    pipe[1] = pipe[0];
    pipe[0] = record;
    write_data = write_stage[1];
    write_stage[1] = write_stage[0];
    write_stage[0] = (record.kind == LEARN_WRITE) ? data : '0;

    request_valid = record.kind != IDLE;
    request_learn = record.kind == LEARN_READ || record.kind == LEARN_WRITE;
    request_write = record.kind == LEARN_WRITE;
    request_row = (record.kind == IDLE) ? 8'd0 : 8'(record.row);
    request_fingerprint = (record.kind == IDLE) ? '0 : record.fingerprint;
    request_length = (record.kind == IDLE) ? '0 : record.length;
    request_sequence = record.sequence_number;
    request_class = record.class_number;
  endtask

  task automatic idle();
    access_record_t record;
    record.kind = IDLE;
    record.row = 0;
    record.length = '0;
    record.fingerprint = '0;
    record.sequence_number = '0;
    record.class_number = '0;
    record.data = '0;
    record.used = '0;
    record.match = '0;
    record.first = -1;
    record.handle = '0;
    step(record);
  endtask

  task automatic probe(int row, logic [4:0] length, logic [FINGERPRINT_BITS-1:0] fingerprint);
    access_record_t record;
    record = expect_access(PROBE, row, length, fingerprint);
    record.sequence_number = 3'($urandom);
    record.class_number = 3'($urandom % 5);
    step(record);
  endtask

  task automatic learn_read(int row, logic [4:0] length, logic [FINGERPRINT_BITS-1:0] fingerprint);
    step(expect_access(LEARN_READ, row, length, fingerprint));
  endtask

  // The bank writes the row back in the cycle after the request, and the router gives that cycle
  // to no other access.
  task automatic learn_write(int row, int slot, logic [ENTRY_BITS-1:0] entry);
    access_record_t record;
    record = expect_access(LEARN_WRITE, row, entry[ENTRY_LENGTH_HI:ENTRY_LENGTH_LO],
                           entry[ENTRY_FINGERPRINT_HI:ENTRY_FINGERPRINT_LO]);
    rows[row][ENTRY_BITS*slot +: ENTRY_BITS] = entry;
    step(record, {BUCKET_SLOTS'(1) << slot, entry});
    idle();
  endtask

  task automatic load_row(int row, logic [ROW_BITS-1:0] data);
    rows[row] = data;
    dut.u_sram.u_macro.mem[row] = data;
  endtask

  // directed rows
  logic [4:0] key_length [80];
  logic [FINGERPRINT_BITS-1:0] key_fingerprint [80];
  logic [4:0] near_length [80];
  logic [FINGERPRINT_BITS-1:0] near_fingerprint [80];

  // random rows share a small pool of keys, two of them one bit from the first
  localparam int POOL = 6;
  localparam int RANDOM_FIRST = 128;
  localparam int RANDOM_ROWS = 24;
  logic [4:0] pool_length [POOL];
  logic [FINGERPRINT_BITS-1:0] pool_fingerprint [POOL];

  function automatic logic [ENTRY_BITS-1:0] pool_entry(int k, logic valid);
    return make_entry(valid, pool_length[k], pool_fingerprint[k], new_handle());
  endfunction

  int cycles = 20000;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    for (int s = 0; s < 3; s++) begin
      pipe[s].kind = IDLE;
    end
    write_stage[0] = '0;
    write_stage[1] = '0;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Every subset of the four slots holds the key, the other slots each kind of near miss in
    // turn: an invalid copy of the key, one length bit off, one fingerprint bit off, another key
    // and an empty entry. Handles differ within a row, so a wrong slot shows in the result.
    for (int subset = 0; subset < 16; subset++) begin
      for (int variant = 0; variant < 5; variant++) begin
        int row;
        logic [ROW_BITS-1:0] data;
        logic [HANDLE_BITS-1:0] handles [BUCKET_SLOTS];
        row = 5 * subset + variant;
        key_length[row] = 5'(1 + $urandom % MAX_LENGTH);
        key_fingerprint[row] = {8'($urandom), 32'($urandom)};
        near_length[row] = key_length[row] ^ (5'd1 << ($urandom % 5));
        near_fingerprint[row] = key_fingerprint[row] ^ (40'd1 << ($urandom % FINGERPRINT_BITS));
        for (int s = 0; s < BUCKET_SLOTS; s++) begin
          bit unique_handle;
          do begin
            handles[s] = new_handle();
            unique_handle = 1'b1;
            for (int t = 0; t < s; t++) begin
              unique_handle &= handles[t] != handles[s];
            end
          end while (!unique_handle);
          if (subset[s]) begin
            data[ENTRY_BITS*s +: ENTRY_BITS] = make_entry(1'b1, key_length[row], key_fingerprint[row], handles[s]);
          end else begin
            case ((s + variant) % 5)
              0: data[ENTRY_BITS*s +: ENTRY_BITS] = make_entry(1'b0, key_length[row], key_fingerprint[row], handles[s]);
              1: data[ENTRY_BITS*s +: ENTRY_BITS] = make_entry(1'b1, near_length[row], key_fingerprint[row], handles[s]);
              2: data[ENTRY_BITS*s +: ENTRY_BITS] = make_entry(1'b1, key_length[row], near_fingerprint[row], handles[s]);
              3: data[ENTRY_BITS*s +: ENTRY_BITS] = make_entry(1'b1, ~key_length[row], ~key_fingerprint[row], handles[s]);
              default: data[ENTRY_BITS*s +: ENTRY_BITS] = '0;
            endcase
          end
        end
        load_row(row, data);
      end
    end

    // the rest of the macro holds random entries
    for (int row = 80; row < 256; row++) begin
      logic [ROW_BITS-1:0] data;
      for (int w = 0; w < ROW_BITS / 32; w++) begin
        data[32*w +: 32] = $urandom;
      end
      load_row(row, data);
    end

    // directed accesses back to back, then the near-miss keys
    for (int row = 0; row < 80; row++) begin
      access_record_t record;
      record = expect_access(PROBE, row, key_length[row], key_fingerprint[row]);
      if (record.match != BUCKET_SLOTS'(row / 5)) begin
        fail($sformatf("bench row %0d holds its key in %s, built for %s", row, slots_text(record.match),
                       slots_text(BUCKET_SLOTS'(row / 5))));
      end
      probe(row, key_length[row], key_fingerprint[row]);
      learn_read(row, key_length[row], key_fingerprint[row]);
    end
    for (int row = 0; row < 80; row++) begin
      probe(row, near_length[row], key_fingerprint[row]);
      learn_read(row, key_length[row], near_fingerprint[row]);
      probe(row, key_length[row], near_fingerprint[row]);
      learn_read(row, near_length[row], key_fingerprint[row]);
    end
    repeat (3) idle();

    for (int subset = 0; subset < 16; subset++) begin
      if (probe_subsets[subset] == 0 || learn_subsets[subset] == 0) begin
        fail($sformatf("directed accesses never had the key in exactly %s", slots_text(BUCKET_SLOTS'(subset))));
      end
    end

    // random rows from the pool, then random traffic with learn writes that rearrange them
    pool_length[0] = 5'(1 + $urandom % MAX_LENGTH);
    pool_fingerprint[0] = {8'($urandom), 32'($urandom)};
    pool_length[1] = pool_length[0] ^ 5'd1;
    pool_fingerprint[1] = pool_fingerprint[0];
    pool_length[2] = pool_length[0];
    pool_fingerprint[2] = pool_fingerprint[0] ^ 40'h80_0000_0000;
    for (int k = 3; k < POOL; k++) begin
      pool_length[k] = 5'(1 + $urandom % MAX_LENGTH);
      pool_fingerprint[k] = {8'($urandom), 32'($urandom)};
    end
    for (int row = RANDOM_FIRST; row < RANDOM_FIRST + RANDOM_ROWS; row++) begin
      logic [ROW_BITS-1:0] data;
      for (int s = 0; s < BUCKET_SLOTS; s++) begin
        data[ENTRY_BITS*s +: ENTRY_BITS] = pool_entry($urandom % 3, $urandom % 4 != 0);
      end
      load_row(row, data);
    end
    for (int subset = 0; subset < 16; subset++) begin
      probe_subsets[subset] = 0;
      learn_subsets[subset] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      int row;
      int k;
      row = RANDOM_FIRST + $urandom % RANDOM_ROWS;
      k = ($urandom % 4 == 0) ? $urandom % POOL : $urandom % 3;
      case ($urandom % 10)
        0, 1: idle();
        2, 3, 4, 5: probe(row, pool_length[k], pool_fingerprint[k]);
        6, 7, 8: learn_read(row, pool_length[k], pool_fingerprint[k]);
        default: learn_write(row, $urandom % BUCKET_SLOTS, pool_entry(k, $urandom % 5 != 0));
      endcase
      if (pipe[0].kind inside {PROBE, LEARN_READ} && $countones(pipe[0].match) > 1) begin
        random_multiple++;
      end
    end
    repeat (3) idle();

    $display("random traffic: seed %0d, %0d cycles, %0d accesses with the key in more than one slot", seed, cycles,
             random_multiple);
    for (int subset = 0; subset < 16; subset++) begin
      if (probe_subsets[subset] == 0 || learn_subsets[subset] == 0) begin
        fail($sformatf("random traffic never had the key in exactly %s", slots_text(BUCKET_SLOTS'(subset))));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %s (%0d errors)", first_error, errors);
      $fatal(1);
    end
  end

endmodule
