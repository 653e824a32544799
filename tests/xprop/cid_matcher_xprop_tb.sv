`timescale 1ns / 1ps

module cid_matcher_xprop_tb;

    localparam int RESET_CYCLES = 16;
    localparam int SETTLE_CYCLES = 6;
    localparam int CLEAR_LIMIT = 600;
    localparam int AFTER_READY = 100;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [23:0] scan_in = '0;
    logic [23:0] scan_out;

    logic hdr_valid = 1'b0;
    logic [191:0] hdr_data = '0;
    logic hdr_ready;
    logic res_valid;
    logic [39:0] res_data;
    logic res_ready = 1'b1;
    logic lrn_valid = 1'b0;
    logic [191:0] lrn_data = '0;
    logic lrn_ready;
    logic lrsp_valid;
    logic [31:0] lrsp_data;
    logic lrsp_ready = 1'b1;
    logic ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0] ahb_htrans = '0;
    logic ahb_hwrite = 1'b0;
    logic [2:0] ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = '0;
    logic ahb_hready = 1'b1;
    logic ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic ahb_hresp;

    cid_matcher dut (.*);

    always #0.4445 clk = ~clk;
    always #2 hclk = ~hclk;

    bit core_checked = 1'b0;
    bit fabric_checked = 1'b0;
    int core_unknown = 0;
    int fabric_unknown = 0;
    int core_samples = 0;
    int fabric_samples = 0;

    // control outputs of each domain, once its reset has acted
    always @(negedge clk) begin
        if (core_checked) begin
            core_samples++;
            if ($isunknown({hdr_ready, res_valid, lrn_ready, lrsp_valid})) begin
                core_unknown++;
                if (core_unknown <= 5) begin
                    $display("FAIL core outputs unknown at %0t: hdr_ready %b res_valid %b lrn_ready %b lrsp_valid %b",
                             $realtime, hdr_ready, res_valid, lrn_ready, lrsp_valid);
                end
            end
        end
    end

    always @(negedge hclk) begin
        if (fabric_checked) begin
            fabric_samples++;
            if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
                fabric_unknown++;
                if (fabric_unknown <= 5) begin
                    $display("FAIL fabric outputs unknown at %0t: ahb_hreadyout %b ahb_hresp %b",
                             $realtime, ahb_hreadyout, ahb_hresp);
                end
            end
        end
    end

    initial begin
        fork
            begin
                repeat (4) @(posedge hclk);
                fabric_checked = 1'b1;
                repeat (4) @(posedge hclk);
                hresetn <= 1'b1;
            end
            begin
                repeat (SETTLE_CYCLES) @(posedge clk);
                core_checked = 1'b1;
                repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
                rst_n <= 1'b1;
            end
        join

        // the table clear follows the core reset
        for (int cycle = 0; cycle < CLEAR_LIMIT && hdr_ready !== 1'b1; cycle++) begin
            @(posedge clk);
        end
        if (hdr_ready !== 1'b1 || lrn_ready !== 1'b1) begin
            $display("FAIL table clear: hdr_ready %b lrn_ready %b after %0d cycles", hdr_ready, lrn_ready, CLEAR_LIMIT);
            core_unknown++;
        end
        repeat (AFTER_READY) @(posedge clk);

        if (core_unknown == 0 && fabric_unknown == 0 && core_samples > 0 && fabric_samples > 0) begin
            $display("PASS control outputs known: %0d core and %0d fabric cycles after reset", core_samples, fabric_samples);
        end else begin
            $display("FAIL control outputs: %0d core and %0d fabric cycles unknown", core_unknown, fabric_unknown);
            $error("unknown control output after reset");
        end
        $finish;
    end

endmodule
