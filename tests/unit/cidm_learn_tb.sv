module cidm_learn_tb;
  import cidm_pkg::*;

  parameter int CLASSES = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic lrn_valid = 1'b0;
  logic lrn_ready;
  logic [191:0] lrn_data = '0;
  logic lrsp_valid;
  logic lrsp_ready = 1'b0;
  logic [31:0] lrsp_data;
  logic learn_block = 1'b0;
  logic learn_idle;
  logic [CLASSES-1:0][4:0] cfg_length = '0;
  logic [CLASSES-1:0] cfg_enable = '0;
  logic bank_request_valid;
  logic [2:0] bank_request_bank;
  logic [7:0] bank_request_row;
  logic bank_request_write;
  logic [ROW_BITS-1:0] bank_request_data;
  logic bank_read_valid = 1'b0;
  logic [ROW_BITS-1:0] bank_read_data = '0;
  logic bank_write_done = 1'b0;
  logic lookup_valid;
  logic [4:0] lookup_length;
  logic [FINGERPRINT_BITS-1:0] lookup_fingerprint;
  logic lookup_done;
  logic lookup_hit;
  logic [3:0] lookup_index;
  logic [HANDLE_BITS-1:0] lookup_handle;
  logic free_found;
  logic [3:0] free_index;
  logic write_valid;
  logic [3:0] write_index;
  logic [ENTRY_BITS-1:0] write_entry;
  logic event_overflow;
  logic event_fail;
  logic clear = 1'b0;
  logic found_valid;
  logic [2:0] found_sequence;
  logic [CLASSES-1:0] found_hit;
  logic [CLASSES-1:0][HANDLE_BITS-1:0] found_handle;
  logic [4:0] store_used;

  cidm_learn #(.CLASSES(CLASSES)) dut (.*);

  cidm_store #(.CLASSES(CLASSES)) store (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .clear(clear),
    .search_valid(1'b0),
    .search_sequence(3'd0),
    .search_probe('0),
    .search_length('0),
    .search_fingerprint('0),
    .found_valid(found_valid),
    .found_sequence(found_sequence),
    .found_hit(found_hit),
    .found_handle(found_handle),
    .lookup_valid(lookup_valid),
    .lookup_length(lookup_length),
    .lookup_fingerprint(lookup_fingerprint),
    .lookup_done(lookup_done),
    .lookup_hit(lookup_hit),
    .lookup_index(lookup_index),
    .lookup_handle(lookup_handle),
    .free_found(free_found),
    .free_index(free_index),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_entry(write_entry),
    .store_used(store_used)
  );

  always #1 clk = ~clk;

  int errors = 0;

  task automatic fail(string what);
    if (errors < 20) begin
      $display("BENCH FAIL %s at %0t", what, $time);
    end
    errors++;
  endtask

  // banks as the router and bank controllers present them
  logic [ROW_BITS-1:0] bank_memory [8][256];
  int read_ready [$];
  logic [ROW_BITS-1:0] read_data [$];
  int write_apply = -1;
  int write_bank;
  int write_row;
  logic [ROW_BITS-1:0] write_data;
  int cycle = 0;
  int last_read_ready = 0;
  int max_read_latency = 6;

  always @(negedge clk) begin
    cycle++;
    bank_read_valid = 1'b0;
    bank_write_done = 1'b0;
    if (write_apply >= 0 && cycle == write_apply + 1) begin
      bank_write_done = 1'b1;
      write_apply = -1;
    end
    if (write_apply >= 0 && cycle == write_apply) begin
      bank_memory[write_bank][write_row] = write_data;
    end
    if (read_ready.size() > 0 && read_ready[0] <= cycle) begin
      void'(read_ready.pop_front());
      bank_read_valid = 1'b1;
      bank_read_data = read_data.pop_front();
    end
    if (!rst && bank_request_valid) begin
      if (bank_request_write) begin
        if (write_apply >= 0) begin
          fail("second write before the first completed");
        end
        write_apply = cycle + 1 + int'($urandom % 3);
        write_bank = int'(bank_request_bank);
        write_row = int'(bank_request_row);
        write_data = bank_request_data;
      end else begin
        automatic int ready_cycle = cycle + 2 + int'($urandom % (max_read_latency - 1));
        if (ready_cycle <= last_read_ready) begin
          ready_cycle = last_read_ready + 1;
        end
        last_read_ready = ready_cycle;
        read_ready.push_back(ready_cycle);
        read_data.push_back(bank_memory[bank_request_bank][bank_request_row]);
      end
    end
  end

  // reference model of the table
  logic [ROW_BITS-1:0] model_memory [8][256];
  logic [ENTRY_BITS-1:0] model_store [STORE_ENTRIES];
  int expect_overflow = 0;
  int expect_fail = 0;
  int seen_overflow = 0;
  int seen_fail = 0;

  always @(negedge clk) begin
    seen_overflow += int'(event_overflow);
    seen_fail += int'(event_fail);
  end

  function automatic logic [31:0] serial_crc(logic [WINDOW_BITS-1:0] window, int length, logic [31:0] poly);
    logic [31:0] crc = '0;
    for (int k = WINDOW_BITS - 1; k >= 0; k--) begin
      logic bit_in = (WINDOW_BITS - 1 - k) / 8 < length ? window[k] : 1'b0;
      logic feedback = crc[31] ^ bit_in;
      crc = {crc[30:0], 1'b0} ^ (feedback ? poly : 32'd0);
    end
    return crc;
  endfunction

  int status_count [6];

  function automatic logic [31:0] model(logic [191:0] request, logic [CLASSES-1:0][4:0] lengths,
                                        logic [CLASSES-1:0] enables);
    logic [3:0] op = request[31:28];
    int length = int'(request[27:23]);
    logic [HANDLE_BITS-1:0] handle = request[17:0];
    logic [WINDOW_BITS-1:0] window = request[191:32];
    int key_class = -1;
    int short_class = -1;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] short_a;
    logic [31:0] short_b;
    int bank [2];
    int row [2];
    logic [FINGERPRINT_BITS-1:0] fingerprint;
    logic [ENTRY_BITS-1:0] entry;
    int used [2];

    for (int c = CLASSES - 1; c >= 0; c--) begin
      if (enables[c] && int'(lengths[c]) == length) begin
        key_class = c;
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      if (enables[c] && (short_class < 0 || lengths[c] < lengths[short_class])) begin
        short_class = c;
      end
    end
    if ((op != 4'd1 && op != 4'd2) || length < 1 || length > 20 || key_class < 0) begin
      status_count[5]++;
      return {STATUS_BAD_REQUEST, PLACE_NONE, 4'd0, 4'd0, 18'd0};
    end

    a = serial_crc(window, length, CRC_POLY_A);
    b = serial_crc(window, length, CRC_POLY_B);
    short_a = serial_crc(window, int'(lengths[short_class]), CRC_POLY_A);
    short_b = serial_crc(window, int'(lengths[short_class]), CRC_POLY_B);
    fingerprint = {a[31:12], b[31:12]};
    bank[0] = (int'(short_a[9:8]) + key_class) % 4;
    bank[1] = 4 + (int'(short_b[9:8]) + key_class) % 4;
    row[0] = int'(a[7:0]);
    row[1] = int'(b[7:0]);
    entry = make_entry(1'b1, 5'(length), fingerprint, handle);

    // first match in the order A0, A1, B0, B1, store
    for (int side = 0; side < 2; side++) begin
      for (int slot = 0; slot < 2; slot++) begin
        logic [ENTRY_BITS-1:0] stored = model_memory[bank[side]][row[side]][ENTRY_BITS*slot +: ENTRY_BITS];
        if (stored[ENTRY_VALID] && stored[ENTRY_LENGTH_HI:ENTRY_FINGERPRINT_LO] == {5'(length), fingerprint}) begin
          if (op == OP_INSERT) begin
            model_memory[bank[side]][row[side]][ENTRY_BITS*slot +: HANDLE_BITS] = handle;
            status_count[1]++;
            return {STATUS_UPDATED, 2'(side), 4'(slot), 4'd0, handle};
          end
          model_memory[bank[side]][row[side]][ENTRY_BITS*slot + ENTRY_VALID] = 1'b0;
          status_count[2]++;
          return {STATUS_DELETED, 2'(side), 4'(slot), 4'd0, stored[17:0]};
        end
      end
    end
    for (int e = 0; e < STORE_ENTRIES; e++) begin
      if (model_store[e][ENTRY_VALID] && model_store[e][ENTRY_LENGTH_HI:ENTRY_FINGERPRINT_LO] == {5'(length), fingerprint}) begin
        if (op == OP_INSERT) begin
          model_store[e][17:0] = handle;
          status_count[1]++;
          return {STATUS_UPDATED, PLACE_STORE, 4'(e), 4'd0, handle};
        end
        model_store[e][ENTRY_VALID] = 1'b0;
        status_count[2]++;
        return {STATUS_DELETED, PLACE_STORE, 4'(e), 4'd0, model_store[e][17:0]};
      end
    end
    if (op == OP_DELETE) begin
      status_count[3]++;
      return {STATUS_NOT_FOUND, PLACE_NONE, 4'd0, 4'd0, 18'd0};
    end

    // less-loaded bucket, bucket A on a tie
    for (int side = 0; side < 2; side++) begin
      used[side] = int'(model_memory[bank[side]][row[side]][ENTRY_VALID]) +
                   int'(model_memory[bank[side]][row[side]][ENTRY_BITS + ENTRY_VALID]);
    end
    if (used[0] < 2 || used[1] < 2) begin
      int side = used[0] <= used[1] ? 0 : 1;
      int slot = model_memory[bank[side]][row[side]][ENTRY_VALID] ? 1 : 0;
      model_memory[bank[side]][row[side]][ENTRY_BITS*slot +: ENTRY_BITS] = entry;
      status_count[0]++;
      return {STATUS_INSERTED, 2'(side), 4'(slot), 4'd0, handle};
    end
    for (int e = 0; e < STORE_ENTRIES; e++) begin
      if (!model_store[e][ENTRY_VALID]) begin
        model_store[e] = entry;
        expect_overflow++;
        status_count[0]++;
        return {STATUS_INSERTED, PLACE_STORE, 4'(e), 4'd0, handle};
      end
    end
    expect_fail++;
    status_count[4]++;
    return {STATUS_FULL, PLACE_NONE, 4'd0, 4'd0, handle};
  endfunction

  task automatic compare_table(string when);
    for (int bank = 0; bank < 8; bank++) begin
      for (int row = 0; row < 256; row++) begin
        if (bank_memory[bank][row] !== model_memory[bank][row]) begin
          fail($sformatf("%s bank %0d row %0d holds %h, expected %h", when, bank, row,
                         bank_memory[bank][row], model_memory[bank][row]));
          return;
        end
      end
    end
    for (int e = 0; e < STORE_ENTRIES; e++) begin
      if (store.entry_valid[e] !== model_store[e][ENTRY_VALID] ||
          (model_store[e][ENTRY_VALID] &&
           {store.entry_length[e], store.entry_fingerprint[e], store.entry_handle[e]} !== model_store[e][62:0])) begin
        fail($sformatf("%s store entry %0d", when, e));
        return;
      end
    end
  endtask

  task automatic empty_table(bit junk, int percent);
    for (int bank = 0; bank < 8; bank++) begin
      for (int row = 0; row < 256; row++) begin
        logic [ROW_BITS-1:0] value = '0;
        if (junk) begin
          for (int slot = 0; slot < 2; slot++) begin
            if (int'($urandom % 100) < percent) begin
              value[ENTRY_BITS*slot +: ENTRY_BITS] = make_entry(1'b1, 5'd31, {8'($urandom), 32'($urandom)}, 18'($urandom));
            end
          end
        end
        bank_memory[bank][row] = value;
        model_memory[bank][row] = value;
      end
    end
    for (int e = 0; e < STORE_ENTRIES; e++) begin
      model_store[e] = '0;
    end
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
  endtask

  int operations = 0;
  int max_latency = 0;

  task automatic learn(logic [191:0] request);
    logic [CLASSES-1:0][4:0] live_length = cfg_length;
    logic [CLASSES-1:0] live_enable = cfg_enable;
    logic [31:0] want;
    int start;
    int latency;
    lrn_valid = 1'b1;
    lrn_data = request;
    while (!lrn_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    lrn_valid = 1'b0;
    lrn_data = {6{$urandom}};
    start = cycle;
    want = model(request, live_length, live_enable);

    // the configuration may change once the request is taken
    if ($urandom % 2 == 0) begin
      for (int c = 0; c < CLASSES; c++) begin
        cfg_length[c] = 5'($urandom);
        cfg_enable[c] = 1'($urandom);
      end
    end

    while (!lrsp_valid) begin
      if (lrn_ready) begin
        fail("lrn_ready high while a request is in progress");
      end
      if (cycle - start > 200) begin
        fail("no response");
        return;
      end
      @(negedge clk);
    end
    latency = cycle - start + 1;
    // the limit holds for bank reads that return within six cycles
    if (max_read_latency <= 6) begin
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (latency > 24) begin
        fail($sformatf("latency %0d", latency));
      end
    end
    compare_table("at response");
    lrsp_ready = 1'b0;
    while (!lrsp_ready) begin
      if (lrn_ready) begin
        fail("lrn_ready high while a response waits");
      end
      lrsp_ready = ($urandom % 3 != 0);
      if (!lrsp_ready) begin
        @(negedge clk);
      end
    end
    if (lrsp_data !== want) begin
      fail($sformatf("response %h, expected %h, request %h", lrsp_data, want, request));
    end
    @(negedge clk);
    lrsp_ready = 1'b0;
    if (lrsp_valid) begin
      fail("lrsp_valid held after the transfer");
    end
    cfg_length = live_length;
    cfg_enable = live_enable;
    operations++;
  endtask

  // key pool
  logic [WINDOW_BITS-1:0] pool_window [48];
  int pool_length [48];

  function automatic logic [191:0] request_of(int op, int key, logic [HANDLE_BITS-1:0] handle);
    return {pool_window[key], 4'(op), 5'(pool_length[key]), 5'($urandom), handle};
  endfunction

  task automatic configure();
    for (int c = 0; c < CLASSES; c++) begin
      cfg_length[c] = 5'(1 + $urandom % 20);
      cfg_enable[c] = ($urandom % 4 != 0);
    end
    cfg_enable[$urandom % CLASSES] = 1'b1;
    if ($urandom % 3 == 0) begin
      cfg_length[1] = cfg_length[0];
    end
    for (int k = 0; k < 48; k++) begin
      int c = $urandom % CLASSES;
      for (int w = 0; w < WINDOW_BITS / 32; w++) begin
        pool_window[k][32*w +: 32] = $urandom;
      end
      pool_length[k] = int'(cfg_length[c]);
      if (k % 16 == 15) begin
        pool_length[k] = int'($urandom % 24);
      end
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    if (lrn_ready || !learn_idle) begin
      fail("not ready after reset");
    end

    // random traffic on an empty table, several configurations
    for (int phase = 0; phase < 6; phase++) begin
      configure();
      empty_table(1'b0, 0);
      for (int n = 0; n < 300; n++) begin
        automatic int roll = $urandom % 20;
        automatic int key = $urandom % 48;
        if (roll < 11) begin
          learn(request_of(1, key, 18'($urandom)));
        end else if (roll < 18) begin
          learn(request_of(2, key, 18'($urandom)));
        end else begin
          learn(request_of(roll == 18 ? 0 : 3 + $urandom % 13, key, 18'($urandom)));
        end
        if ($urandom % 10 == 0) begin
          learn_block = 1'b1;
          repeat (1 + $urandom % 4) begin
            @(negedge clk);
            if (lrn_ready) begin
              fail("lrn_ready high during learn_block");
            end
          end
          learn_block = 1'b0;
          @(negedge clk);
        end
      end
    end

    // partly filled buckets, then full buckets so that inserts spill and fail
    for (int phase = 0; phase < 3; phase++) begin
      configure();
      empty_table(1'b1, phase == 0 ? 50 : 100);
      for (int n = 0; n < 120; n++) begin
        automatic int key = $urandom % 48;
        if ($urandom % 4 == 0) begin
          learn(request_of(2, key, 18'($urandom)));
        end else begin
          learn(request_of(1, key, 18'($urandom)));
        end
      end
    end

    // slow banks
    max_read_latency = 12;
    configure();
    empty_table(1'b1, 60);
    for (int n = 0; n < 100; n++) begin
      learn(request_of(1 + $urandom % 2, $urandom % 48, 18'($urandom)));
    end

    // reset in the middle of an operation, then a request in the first ready cycle
    max_read_latency = 6;
    for (int n = 0; n < 20; n++) begin
      lrn_valid = 1'b1;
      lrn_data = request_of(1, $urandom % 48, 18'($urandom));
      while (!lrn_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      lrn_valid = 1'b0;
      repeat ($urandom % 20) @(negedge clk);
      rst = 1'b1;
      lrsp_ready = ($urandom % 2 == 0);
      @(negedge clk);
      read_ready.delete();
      read_data.delete();
      write_apply = -1;
      if (lrn_ready) begin
        fail("lrn_ready high in reset");
      end
      @(negedge clk);
      rst = 1'b0;
      lrsp_ready = 1'b0;
      if (lrsp_valid || bank_request_valid || write_valid || !learn_idle) begin
        fail("operation left after reset");
      end
      empty_table(1'b0, 0);
      seen_overflow = expect_overflow;
      seen_fail = expect_fail;
      learn(request_of(1, $urandom % 48, 18'($urandom)));
      learn(request_of(2, $urandom % 48, 18'($urandom)));
    end

    repeat (4) @(negedge clk);
    if (seen_overflow != expect_overflow || seen_fail != expect_fail) begin
      fail($sformatf("events overflow %0d fail %0d, expected %0d %0d", seen_overflow, seen_fail,
                     expect_overflow, expect_fail));
    end
    $display("learn: %0d operations, inserted %0d updated %0d deleted %0d not found %0d full %0d bad %0d, longest %0d cycles",
             operations, status_count[0], status_count[1], status_count[2], status_count[3], status_count[4],
             status_count[5], max_latency);
    for (int s = 0; s < 6; s++) begin
      if (status_count[s] == 0) begin
        fail($sformatf("status %0d never produced", s));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
