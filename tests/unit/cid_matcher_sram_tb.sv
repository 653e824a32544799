module cid_matcher_sram_tb;

  parameter int CLASSES = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;

  always #5 clk = ~clk;
  always #18 hclk = ~hclk;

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

  task automatic check(input string what, input int value, input int expected);
    if (value != expected) begin
      $display("BENCH FAIL %s: %0d, expected %0d", what, value, expected);
      errors++;
    end
  endtask

  // macro pins of every bank
  int enables [8];
  int writes [8];
  int requests [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    always @(posedge clk) begin
      if (dut.u_bank[b].u_controller.u_sram.u_macro.ce_in === 1'b1) begin
        enables[b]++;
        if (dut.u_bank[b].u_controller.u_sram.u_macro.we_in === 1'b1) begin
          writes[b]++;
        end
      end
      if (dut.request_valid[b] === 1'b1 || dut.clear_write === 1'b1) begin
        requests[b]++;
      end
    end
  end

  task automatic clear_counts();
    for (int b = 0; b < 8; b++) begin
      enables[b] = 0;
      writes[b] = 0;
      requests[b] = 0;
    end
  endtask

  // Inputs change on the falling edge, where a ready seen is the one that the
  // next rising edge samples.
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= address;
    while (!ahb_hreadyout) @(negedge hclk);
    @(negedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= value;
    while (!ahb_hreadyout) @(negedge hclk);
    @(negedge hclk);
  endtask

  task automatic learn(input logic [159:0] window, input logic [3:0] op, input logic [17:0] handle);
    @(negedge clk);
    lrn_data <= {window, op, 5'd8, 5'd0, handle};
    lrn_valid <= 1'b1;
    while (!lrn_ready) @(negedge clk);
    @(negedge clk);
    lrn_valid <= 1'b0;
    while (!lrsp_valid) @(negedge clk);
  endtask

  task automatic lookup(input logic [159:0] window, input logic [15:0] tag);
    @(negedge clk);
    hdr_data <= {window, 16'h0001, tag};
    hdr_valid <= 1'b1;
    while (!hdr_ready) @(negedge clk);
    @(negedge clk);
    hdr_valid <= 1'b0;
    while (!res_valid) @(negedge clk);
  endtask

  // An access reaches the macro one cycle after its request, so the counts are
  // compared only after a few idle cycles.
  task automatic settle_and_compare(input string phase);
    repeat (4) @(negedge clk);
    for (int b = 0; b < 8; b++) begin
      check($sformatf("bank %0d SRAM enabled cycles %s", b, phase), enables[b], requests[b]);
    end
  endtask

  logic [159:0] key;
  int waited;

  initial begin
    key = {32'h0123_4567, 32'h89ab_cdef, 32'h5a5a_1234, 32'hdead_beef, 32'h0f1e_2d3c};

    // table clear after reset writes every row once
    repeat (4) @(negedge hclk);
    clear_counts();
    hresetn <= 1'b1;
    rst_n <= 1'b1;
    waited = 0;
    while (!(hdr_ready && lrn_ready) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    for (int b = 0; b < 8; b++) begin
      check($sformatf("bank %0d SRAM writes in the clear after reset", b), writes[b], 256);
      check($sformatf("bank %0d SRAM enabled cycles in the clear after reset", b), enables[b], 256);
    end

    $display("ready %0d cycles after reset", waited);
    // no macro is enabled while the block is idle
    clear_counts();
    repeat (300) @(negedge clk);
    for (int b = 0; b < 8; b++) begin
      check($sformatf("bank %0d SRAM enabled cycles in 300 idle cycles", b), enables[b], 0);
    end

    // one access per request under traffic
    clear_counts();
    ahb_write(12'h010, 32'h0000_0108);
    repeat (10) @(negedge clk);
    learn(key, 4'd1, 18'h2_5a5a);
    lookup(key, 16'hbeef);
    lookup(~key, 16'hcafe);
    learn(key, 4'd2, 18'd0);
    lookup(key, 16'hf00d);
    settle_and_compare("under traffic");
    for (int b = 0; b < 8; b++) begin
      if (enables[b] > 0) begin
        $display("bank %0d: %0d SRAM accesses, %0d of them writes", b, enables[b], writes[b]);
      end
    end

    clear_counts();
    repeat (100) @(negedge clk);
    settle_and_compare("after traffic");
    for (int b = 0; b < 8; b++) begin
      check($sformatf("bank %0d SRAM enabled cycles in 100 idle cycles after traffic", b), enables[b], 0);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL time-out");
    $finish;
  end

endmodule
