module cid_matcher_clear_cycles_tb;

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
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // a cycle count at the ports against the count that the interface gives
  task automatic check_figure(input string name, input int value, input int expected);
    $display("FIGURE %s %0d", name, value);
    if (value != expected) begin
      $display("BENCH FAIL %s %0d, the interface gives %0d", name, value, expected);
      errors++;
    end
  endtask

  // Inputs change on the falling edge and are sampled shortly before the
  // rising edge, so the bench never races the design's registers.
  task automatic ahb_wait_ready();
    forever begin
      #12;
      if (ahb_hreadyout) begin
        break;
      end
      @(negedge hclk);
    end
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_value, output logic error);
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= address;
    ahb_wait_ready();
    @(negedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= value;
    ahb_wait_ready();
    read_value = ahb_hrdata;
    error = ahb_hresp;
    @(negedge hclk);
  endtask

  // the edge count at which a condition is first true, sampled before that edge
  task automatic wait_ready(input bit level, output int edge_count);
    int waited = 0;
    forever begin
      @(negedge clk);
      #3;
      if ((hdr_ready && lrn_ready) == level) break;
      if (++waited > 2000) begin
        $display("BENCH FAIL ready not %0d within 2,000 cycles (cycle %0d)",
                 level, cycle);
        $finish;
      end
    end
    edge_count = cycle + 1;
  endtask

  // waits for res_valid or lrsp_valid, sampled as above, checking the present cycle first if asked
  task automatic wait_signal(input string name, input bit now);
    int waited = 0;
    if (now) #3;
    forever begin
      if (now && (name == "res_valid" ? res_valid : lrsp_valid)) break;
      now = 1'b1;
      @(negedge clk);
      #3;
      if (name == "res_valid" ? res_valid : lrsp_valid) break;
      if (++waited > 2000) begin
        $display("BENCH FAIL %s not seen within 2,000 cycles", name);
        $finish;
      end
    end
  endtask

  logic [31:0] read_value;
  logic        error;
  int rise_edge;
  int low_edge;
  int high_edge;
  int made_edge;
  int taken_edge;
  logic [39:0] held_result;

  initial begin
    // core reset: rst_n rises after a falling edge, so the next rising edge is the first to sample it
    repeat (4) @(negedge hclk);
    hresetn <= 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;
    rise_edge = cycle + 1;
    wait_ready(1'b1, high_edge);
    // the core reset ends two edges after the first that samples rst_n high, and the first
    // transfer is taken on the 261st edge after it ends
    check_figure("reset_ready_edges", high_edge - rise_edge + 1, 263);

    // class 0 of 8 bytes, so that a learn request is taken
    ahb_access(1'b1, 12'h010, 32'h0000_0108, read_value, error);
    repeat (10) @(negedge clk);

    // TABLE_CLEAR with nothing in flight
    fork
      ahb_access(1'b1, 12'h008, 32'd1, read_value, error);
      begin
        wait_ready(1'b0, low_edge);
        wait_ready(1'b1, high_edge);
      end
    join
    check_figure("idle_clear_low_edges", high_edge - low_edge, 263);
    repeat (10) @(negedge clk);

    // one header whose result waits for res_ready through a TABLE_CLEAR
    res_ready <= 1'b0;
    @(negedge clk);
    hdr_data <= {160'h1234, 16'h0001, 16'h00aa};
    hdr_valid <= 1'b1;
    #3;
    if (!hdr_ready) begin
      $display("BENCH FAIL hdr_ready low for the header");
      $finish;
    end
    @(negedge clk);
    hdr_valid <= 1'b0;
    wait_signal("res_valid", 1'b0);
    held_result = res_data;
    fork
      ahb_access(1'b1, 12'h008, 32'd1, read_value, error);
      begin
        wait_ready(1'b0, low_edge);
        wait_ready(1'b1, high_edge);
      end
    join
    // one waiting result is within the two that the result port holds, so the clear waits for none
    check_figure("held_result_clear_low_edges", high_edge - low_edge, 263);
    if (!res_valid || res_data !== held_result) begin
      $display("BENCH FAIL the waiting result changed through the clear");
      $finish;
    end
    res_ready <= 1'b1;
    repeat (20) @(negedge clk);

    // one insert whose response waits for lrsp_ready, then TABLE_CLEAR, then the response taken
    lrsp_ready <= 1'b0;
    @(negedge clk);
    lrn_data <= {160'h5678, 4'd1, 5'd8, 5'd0, 18'h1};
    lrn_valid <= 1'b1;
    #3;
    if (!lrn_ready) begin
      $display("BENCH FAIL lrn_ready low for the insert");
      $finish;
    end
    @(negedge clk);
    lrn_valid <= 1'b0;
    fork
      ahb_access(1'b1, 12'h008, 32'd1, read_value, error);
      begin
        repeat (100) @(negedge clk);
        lrsp_ready <= 1'b1;
        wait_signal("lrsp_valid", 1'b1);
        taken_edge = cycle + 1;
        wait_ready(1'b1, high_edge);
      end
    join
    $display("response status %0h", lrsp_data[31:28]);
    check_figure("held_response_clear_edges", high_edge - taken_edge, 262);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
