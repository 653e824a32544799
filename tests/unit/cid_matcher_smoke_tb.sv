module cid_matcher_smoke_tb;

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

  task automatic check(input string what, input logic [63:0] value, input logic [63:0] expected);
    if (value !== expected) begin
      $display("BENCH FAIL %s: %h, expected %h", what, value, expected);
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

  task automatic learn(input logic [159:0] window, input logic [3:0] op, input logic [4:0] length,
                       input logic [17:0] handle, output logic [31:0] response);
    int accepted;
    @(negedge clk);
    lrn_data <= {window, op, length, 5'd0, handle};
    lrn_valid <= 1'b1;
    forever begin
      #3;
      if (lrn_ready) begin
        break;
      end
      @(negedge clk);
    end
    accepted = cycle;
    @(negedge clk);
    lrn_valid <= 1'b0;
    forever begin
      #3;
      if (lrsp_valid) begin
        break;
      end
      @(negedge clk);
    end
    response = lrsp_data;
    $display("learn operation %0d answered %0d cycles after its transfer", op, cycle - accepted - 1);
    if (cycle - accepted - 1 > 24) begin
      $display("BENCH FAIL learn operation took over 24 cycles");
      errors++;
    end
    @(negedge clk);
  endtask

  task automatic lookup(input logic [159:0] window, input logic [15:0] mask, input logic [15:0] tag,
                        output logic [39:0] result, output int latency);
    int accepted;
    @(negedge clk);
    hdr_data <= {window, mask, tag};
    hdr_valid <= 1'b1;
    forever begin
      #3;
      if (hdr_ready) begin
        break;
      end
      @(negedge clk);
    end
    accepted = cycle;
    @(negedge clk);
    hdr_valid <= 1'b0;
    forever begin
      #3;
      if (res_valid) begin
        break;
      end
      @(negedge clk);
    end
    result = res_data;
    latency = cycle - accepted - 1;
    @(negedge clk);
  endtask

  logic [159:0] key;
  logic [159:0] probe_window;
  logic [31:0]  response;
  logic [39:0]  result;
  logic [31:0]  read_value;
  logic         error;
  int           latency;
  int           waited;
  int           class_set;
  int           first_accept;

  initial begin
    key = {32'h0123_4567, 32'h89ab_cdef, 32'h5a5a_1234, 32'hdead_beef, 32'h0f1e_2d3c};
    probe_window = {key[159:96], 32'h7777_0000, 32'h1111_2222, 32'h3333_4444};

    // resets, then wait for the table clear
    repeat (4) @(negedge hclk);
    hresetn <= 1'b1;
    rst_n <= 1'b1;
    waited = 0;
    while (!(hdr_ready && lrn_ready) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    check("ready after reset", 64'(hdr_ready && lrn_ready), 64'd1);
    $display("ready %0d cycles after reset release", waited);

    // class 0 of 8 bytes and class 1 of 12 bytes
    ahb_access(1'b1, 12'h010, 32'h0000_0108, read_value, error);
    check("CLASS0 write response", 64'(error), 64'd0);
    ahb_access(1'b1, 12'h014, 32'h0000_010c, read_value, error);
    check("CLASS1 write response", 64'(error), 64'd0);
    ahb_access(1'b0, 12'h010, 32'd0, read_value, error);
    check("CLASS0 read", 64'(read_value), 64'h108);
    repeat (10) @(negedge clk);

    // insert, then both classes probed and the 8-byte class hits
    learn(key, 4'd1, 5'd8, 18'h2_5a5a, response);
    check("insert status", 64'(response[31:28]), 64'd0);
    check("insert handle", 64'(response[17:0]), 64'h2_5a5a);
    lookup(probe_window, 16'h0003, 16'hbeef, result, latency);
    check("hit result", 64'(result), {24'd0, 1'b1, 5'd8, 18'h2_5a5a, 16'hbeef});
    $display("result valid %0d cycles after the accepting edge", latency);
    check("conflict-free latency", 64'(latency), 64'd9);

    // delete, then the same header misses
    learn(key, 4'd2, 5'd8, 18'd0, response);
    check("delete status", 64'(response[31:28]), 64'd2);
    check("delete handle", 64'(response[17:0]), 64'h2_5a5a);
    lookup(probe_window, 16'h0003, 16'hcafe, result, latency);
    check("miss result", 64'(result), {24'd0, 1'b0, 5'd0, 18'd0, 16'hcafe});

    // counters
    ahb_access(1'b0, 12'h040, 32'd0, read_value, error);
    check("HIT_COUNT", 64'(read_value), 64'd1);
    ahb_access(1'b0, 12'h044, 32'd0, read_value, error);
    check("MISS_COUNT", 64'(read_value), 64'd1);

    // results held back by res_ready keep their order
    learn(key, 4'd1, 5'd8, 18'h1_0203, response);
    check("second insert status", 64'(response[31:28]), 64'd0);
    res_ready <= 1'b0;
    fork
      begin
        for (int n = 0; n < 12; n++) begin
          hdr_data <= {(n % 2 == 0) ? probe_window : ~probe_window, 16'h0003, 16'(n)};
          hdr_valid <= 1'b1;
          forever begin
            #3;
            if (hdr_ready) begin
              break;
            end
            @(negedge clk);
          end
          @(negedge clk);
        end
        hdr_valid <= 1'b0;
      end
      begin
        repeat (30) @(negedge clk);
        res_ready <= 1'b1;
        for (int n = 0; n < 12; n++) begin
          forever begin
            #3;
            if (res_valid) begin
              break;
            end
            @(negedge clk);
          end
          check("held result", 64'(res_data), (n % 2 == 0) ? {24'd0, 1'b1, 5'd8, 18'h1_0203, 16'(n)} : {24'd0, 1'b0, 5'd0, 18'd0, 16'(n)});
          @(negedge clk);
        end
      end
    join

    // table clear, during which both ports are held off
    ahb_access(1'b1, 12'h008, 32'd1, read_value, error);
    check("TABLE_CLEAR write response", 64'(error), 64'd0);
    ahb_access(1'b0, 12'h008, 32'd0, read_value, error);
    check("CTRL while clearing", 64'(read_value[0]), 64'd1);
    check("header port during the clear", 64'(hdr_ready), 64'd0);
    waited = 0;
    while (read_value[0] && waited < 100) begin
      ahb_access(1'b0, 12'h008, 32'd0, read_value, error);
      waited++;
    end
    check("CTRL after the clear", 64'(read_value[0]), 64'd0);
    lookup(probe_window, 16'h0003, 16'hf00d, result, latency);
    check("result after the clear", 64'(result), {24'd0, 1'b0, 5'd0, 18'd0, 16'hf00d});

    // Core reset in mid-traffic. The class is set again during the clear
    // that follows, so the header taken in the first ready cycle misses only
    // because the reset emptied the table.
    learn(key, 4'd1, 5'd8, 18'h0_0777, response);
    check("insert before the reset", 64'(response[31:28]), 64'd0);
    res_ready <= 1'b0;
    hdr_data <= {probe_window, 16'h0001, 16'h1111};
    hdr_valid <= 1'b1;
    lrn_data <= {~key, 4'd1, 5'd8, 5'd0, 18'h0_0888};
    lrn_valid <= 1'b1;
    repeat (6) @(negedge clk);
    rst_n <= 1'b0;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    lrn_valid <= 1'b0;
    hdr_data <= {probe_window, 16'h0001, 16'h2222};
    res_ready <= 1'b1;
    fork
      begin
        error = 1'b1;
        for (int attempt = 0; attempt < 20 && error; attempt++) begin
          ahb_access(1'b1, 12'h010, 32'h0000_0108, read_value, error);
        end
        check("CLASS0 write after the reset", 64'(error), 64'd0);
        class_set = cycle;
      end
      begin
        waited = 0;
        forever begin
          #3;
          if (hdr_ready || waited > 2000) begin
            break;
          end
          check("result during the reset clear", 64'(res_valid), 64'd0);
          @(negedge clk);
          waited++;
        end
        first_accept = cycle;
        @(negedge clk);
        hdr_valid <= 1'b0;
        forever begin
          #3;
          if (res_valid || waited > 4000) begin
            break;
          end
          @(negedge clk);
          waited++;
        end
        check("first result after the reset", 64'(res_data), {24'd0, 1'b0, 5'd0, 18'd0, 16'h2222});
        @(negedge clk);
        #3;
        check("no further result", 64'(res_valid), 64'd0);
        check("no response for the request cut by the reset", 64'(lrsp_valid), 64'd0);
      end
    join
    check("class set before the first ready cycle", 64'(class_set < first_accept), 64'd1);
    @(negedge clk);
    lookup(probe_window, 16'h0001, 16'h3333, result, latency);
    check("miss after the reset", 64'(result), {24'd0, 1'b0, 5'd0, 18'd0, 16'h3333});
    learn(key, 4'd1, 5'd8, 18'h0_0999, response);
    check("insert after the reset", 64'(response[31:28]), 64'd0);
    lookup(probe_window, 16'h0001, 16'h4444, result, latency);
    check("hit after the reset", 64'(result), {24'd0, 1'b1, 5'd8, 18'h0_0999, 16'h4444});

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL time-out");
    $finish;
  end

endmodule
