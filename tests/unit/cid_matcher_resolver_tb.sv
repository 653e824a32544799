`timescale 1ns/1ps

module cid_matcher_resolver_tb;

  localparam int CLASSES = 5;
  localparam logic [31:0] POLY_A = 32'h04C1_1DB7;
  localparam logic [31:0] POLY_B = 32'h1EDC_6F41;
  localparam int LENGTHS [CLASSES] = '{4, 8, 12, 16, 20};
  localparam int LEADS = 6;

  // clocks
  real period_ns;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #2.0 hclk = ~hclk;

  logic         hdr_valid = 1'b0;
  logic         hdr_ready;
  logic [191:0] hdr_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [39:0]  res_data;
  logic         lrn_valid = 1'b0;
  logic         lrn_ready;
  logic [191:0] lrn_data = '0;
  logic         lrsp_valid;
  logic         lrsp_ready = 1'b1;
  logic [31:0]  lrsp_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [23:0]  scan_out;

  cid_matcher #(.CLASSES(CLASSES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .lrn_valid     (lrn_valid),
    .lrn_ready     (lrn_ready),
    .lrn_data      (lrn_data),
    .lrsp_valid    (lrsp_valid),
    .lrsp_ready    (lrsp_ready),
    .lrsp_data     (lrsp_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL %s", message);
    errors++;
  endfunction

  // lookup rule
  function automatic logic [31:0] crc(input logic [159:0] key, input logic [31:0] poly);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < 160; i++) begin
      value = (value[31] ^ key[159 - i]) ? ((value << 1) ^ poly) : (value << 1);
    end
    return value;
  endfunction

  function automatic logic [159:0] cut(input logic [159:0] window, input int length);
    logic [159:0] key;
    key = window;
    for (int i = length; i < 20; i++) begin
      key[159 - 8 * i -: 8] = 8'h00;
    end
    return key;
  endfunction

  function automatic logic [39:0] fingerprint(input logic [159:0] window, input int length);
    logic [31:0] a;
    logic [31:0] b;
    a = crc(cut(window, length), POLY_A);
    b = crc(cut(window, length), POLY_B);
    return {a[31:12], b[31:12]};
  endfunction

  function automatic int shortest_class();
    int best;
    best = 0;
    for (int c = 1; c < CLASSES; c++) begin
      if (LENGTHS[c] < LENGTHS[best]) begin
        best = c;
      end
    end
    return best;
  endfunction

  function automatic logic [1:0] offset_a(input logic [159:0] window);
    logic [31:0] value;
    value = crc(cut(window, LENGTHS[shortest_class()]), POLY_A);
    return value[9:8];
  endfunction

  function automatic logic [1:0] offset_b(input logic [159:0] window);
    logic [31:0] value;
    value = crc(cut(window, LENGTHS[shortest_class()]), POLY_B);
    return value[9:8];
  endfunction

  function automatic logic [10:0] bucket_a(input logic [159:0] window, input int c);
    logic [31:0] value;
    value = crc(cut(window, LENGTHS[c]), POLY_A);
    return {1'b0, 2'(offset_a(window) + 2'(c)), value[7:0]};
  endfunction

  function automatic logic [10:0] bucket_b(input logic [159:0] window, input int c);
    logic [31:0] value;
    value = crc(cut(window, LENGTHS[c]), POLY_B);
    return {1'b1, 2'(offset_b(window) + 2'(c)), value[7:0]};
  endfunction

  // reference table, keyed by length and fingerprint, and bucket loads by bank and row
  logic [17:0] stored [logic [44:0]];
  int          load [logic [10:0]];

  function automatic int bucket_load(input logic [10:0] bucket);
    return load.exists(bucket) ? load[bucket] : 0;
  endfunction

  function automatic logic [39:0] reference(input logic [159:0] window, input logic [4:0] mask, input logic [15:0] tag);
    int          best;
    logic [44:0] id;
    logic [17:0] handle;
    best = -1;
    handle = '0;
    for (int c = 0; c < CLASSES; c++) begin
      id = {5'(LENGTHS[c]), fingerprint(window, LENGTHS[c])};
      if (mask[c] && stored.exists(id) && (best < 0 || LENGTHS[c] > LENGTHS[best])) begin
        best = c;
        handle = stored[id];
      end
    end
    if (best < 0) begin
      return {1'b0, 5'd0, 18'd0, tag};
    end
    return {1'b1, 5'(LENGTHS[best]), handle, tag};
  endfunction

  // The bench stores a few keys, so no bucket fills and the overflow store is
  // never used. An insert of a stored key only rewrites its handle.
  logic [5:0] location [logic [44:0]];

  function automatic logic [31:0] insert_response(input logic [159:0] window, input int c, input logic [17:0] handle);
    logic [44:0] id;
    logic [10:0] a;
    logic [10:0] b;
    id = {5'(LENGTHS[c]), fingerprint(window, LENGTHS[c])};
    a = bucket_a(window, c);
    b = bucket_b(window, c);
    if (location.exists(id)) begin
      return {4'd1, location[id], 4'd0, handle};
    end
    if (bucket_load(a) <= bucket_load(b)) begin
      return {4'd0, 2'd0, 4'(bucket_load(a)), 4'd0, handle};
    end
    return {4'd0, 2'd1, 4'(bucket_load(b)), 4'd0, handle};
  endfunction

  function automatic void insert_model(input logic [159:0] window, input int c, input logic [31:0] response);
    logic [44:0] id;
    id = {5'(LENGTHS[c]), fingerprint(window, LENGTHS[c])};
    if (!location.exists(id)) begin
      if (response[27:26] == 2'd0) begin
        load[bucket_a(window, c)] = bucket_load(bucket_a(window, c)) + 1;
      end else begin
        load[bucket_b(window, c)] = bucket_load(bucket_b(window, c)) + 1;
      end
      location[id] = response[27:22];
    end
    stored[id] = response[17:0];
  endfunction

  // AHB-Lite, inputs driven on the falling edge of hclk
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] data);
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= address;
    while (!ahb_hreadyout) @(negedge hclk);
    @(negedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= value;
    while (!ahb_hreadyout) @(negedge hclk);
    if (ahb_hresp) begin
      fail($sformatf("AHB %s of 0x%03h answered ERROR", write ? "write" : "read", address));
    end
    @(negedge hclk);
    data = ahb_hrdata;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, value, unused);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    ahb_transfer(1'b0, address, 32'h0, value);
  endtask

  // learn port
  logic [31:0] expected_response;

  task automatic present_insert(input logic [159:0] window, input int c, input logic [17:0] handle);
    while (!lrn_ready) @(negedge clk);
    lrn_data <= {window, 4'd1, 5'(LENGTHS[c]), 5'd0, handle};
    lrn_valid <= 1'b1;
    expected_response = insert_response(window, c, handle);
  endtask

  task automatic take_response(input logic [159:0] window, input int c);
    while (!lrsp_valid) @(negedge clk);
    if (lrsp_data !== expected_response) begin
      fail($sformatf("insert of class %0d key of %h answered %h, expected %h", c, window, lrsp_data, expected_response));
    end
    insert_model(window, c, expected_response);
    @(negedge clk);
  endtask

  task automatic insert(input logic [159:0] window, input int c, input logic [17:0] handle);
    @(negedge clk);
    present_insert(window, c, handle);
    @(negedge clk);
    lrn_valid <= 1'b0;
    take_response(window, c);
  endtask

  // result port, checked in order against the reference of every accepted header
  logic [39:0] expected_results [$];
  int          results = 0;
  int          hits = 0;

  // Outputs are known only once the core reset has taken effect.
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (checking && res_valid && res_ready) begin
      if (expected_results.size() == 0) begin
        fail($sformatf("result %h without a header", res_data));
      end else begin
        if (res_data !== expected_results[0]) begin
          fail($sformatf("result %0d (tag %h): hit %0d, length %0d, handle 0x%05h, expected hit %0d, length %0d, handle 0x%05h",
                         results, res_data[15:0], res_data[39], res_data[38:34], res_data[33:16],
                         expected_results[0][39], expected_results[0][38:34], expected_results[0][33:16]));
        end
        hits += int'(expected_results[0][39]);
        void'(expected_results.pop_front());
      end
      results++;
    end
  end

  logic [15:0] next_tag = 16'h0100;

  task automatic present(input logic [159:0] window, input logic [4:0] mask);
    hdr_data <= {window, 11'd0, mask, next_tag};
    hdr_valid <= 1'b1;
    expected_results.push_back(reference(window, mask, next_tag));
    next_tag++;
    while (!hdr_ready) @(negedge clk);
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (expected_results.size() != 0 && guard < 200) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 200) begin
      fail($sformatf("%0d results missing after 200 cycles", expected_results.size()));
      expected_results.delete();
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic lookup(input logic [159:0] window, input logic [4:0] mask);
    @(negedge clk);
    present(window, mask);
    @(negedge clk);
    hdr_valid <= 1'b0;
    drain();
  endtask

  // An insert of a stored key reads both of its buckets, bucket A first,
  // and writes the row back. Learn accesses win their banks, so a header
  // that meets one of them at the router has that probe held for a cycle,
  // while its other probes go on. Lead is the number of cycles from the
  // learn transfer to the header transfer.
  task automatic contend(input logic [159:0] window, input logic [4:0] mask, input int c,
                         input logic [17:0] handle, input int lead);
    @(negedge clk);
    present_insert(window, c, handle);
    for (int t = 0; t <= lead; t++) begin
      if (t == lead) begin
        if (!hdr_ready) begin
          fail($sformatf("hdr_ready low %0d cycles after a learn transfer", lead));
        end
        present(window, mask);
      end
      @(negedge clk);
      lrn_valid <= 1'b0;
      hdr_valid <= 1'b0;
    end
    take_response(window, c);
    drain();
  endtask

  // xorshift, so that every simulator draws the same windows
  logic [31:0] state = 32'h2545_f491;

  function automatic logic [159:0] draw_window();
    logic [159:0] window;
    for (int i = 0; i < 5; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      window[32 * i +: 32] = state;
    end
    return window;
  endfunction

  logic [159:0] window;
  logic [31:0]  value;
  logic [31:0]  conflicts_before;
  logic [31:0]  conflicts_after;
  int           waited;
  int           delayed;

  initial begin
    if (crc(160'h0102030405060708090a0b0c0d0e0f1011121314, POLY_A) != 32'hc177642d ||
        crc(160'h0102030405060708090a0b0c0d0e0f1011121314, POLY_B) != 32'ha5e96a7c) begin
      fail("bench CRC differs from the reference values");
    end

    // resets and table clear
    repeat (4) @(negedge hclk);
    hresetn <= 1'b1;
    repeat (2) @(negedge hclk);
    rst_n <= 1'b1;
    checking <= 1'b1;
    waited = 0;
    while (!(hdr_ready && lrn_ready) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      fail("ready never rose after reset");
    end
    repeat (40) @(negedge clk);

    // every class enabled, class 0 the shortest
    for (int c = 0; c < CLASSES; c++) begin
      register_write(12'h010 + 12'(4 * c), 32'h100 | 32'(LENGTHS[c]));
    end
    for (int c = 0; c < CLASSES; c++) begin
      register_read(12'h010 + 12'(4 * c), value);
      if (value != (32'h100 | 32'(LENGTHS[c]))) begin
        fail($sformatf("CLASS %0d reads %h", c, value));
      end
    end

    // The class 3 key sits in bucket A of each bank in turn, and is updated
    // with its own handle while a header looks it up, so the table is the
    // same before and after the update. Every lead is tried with the header
    // in each of eight successive places.
    for (int bank = 0; bank < 4; bank++) begin
      do begin
        window = draw_window();
      end while (offset_a(window) != 2'(bank) || bucket_load(bucket_a(window, 3)) > bucket_load(bucket_b(window, 3)));
      insert(window, 3, 18'h30000 + 18'(bank));
      if (location[{5'(LENGTHS[3]), fingerprint(window, LENGTHS[3])}][5:4] != 2'd0) begin
        fail($sformatf("class 3 key of %h not placed in bucket A", window));
      end
      insert(window, 1, 18'h10000 + 18'(bank));

      lookup(window, 5'b01000);
      lookup(window, 5'b00010);
      lookup(window, 5'b00100);
      lookup(window, 5'b11111);
      lookup(draw_window(), 5'b11111);

      delayed = 0;
      for (int lead = 0; lead < LEADS; lead++) begin
        register_read(12'h048, conflicts_before);
        for (int place = 0; place < 8; place++) begin
          contend(window, 5'b01111, 3, 18'h30000 + 18'(bank), lead);
        end
        register_read(12'h048, conflicts_after);
        $display("bank %0d, lead %0d: %0d conflict cycles", bank, lead, conflicts_after - conflicts_before);
        delayed += int'(conflicts_after - conflicts_before);
      end
      if (delayed == 0) begin
        fail($sformatf("no learn access met a probe of bank %0d", bank));
      end
    end

    // counters
    register_read(12'h040, value);
    if (value != 32'(hits)) begin
      fail($sformatf("HIT_COUNT reads %0d, expected %0d", value, hits));
    end
    register_read(12'h044, value);
    if (value != 32'(results - hits)) begin
      fail($sformatf("MISS_COUNT reads %0d, expected %0d", value, results - hits));
    end

    $display("%0d results, %0d hits, %0d cycles", results, hits, cycle);
    if (errors == 0 && results == 4 * (5 + 8 * LEADS)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, %0d results", errors, results);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL time-out");
    $finish;
  end

endmodule
