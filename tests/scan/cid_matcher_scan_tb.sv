`timescale 1ns / 1ps

module cid_matcher_scan_tb;

    localparam int CHAINS = 24;
    localparam int MAX_LENGTH = 1024;
    localparam int COMPARED = 96;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b1;
    logic hresetn = 1'b1;
    logic scan_en = 1'b1;
    logic test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    logic hdr_valid = 1'b0;
    logic [191:0] hdr_data = '0;
    logic hdr_ready;
    logic res_valid;
    logic [39:0] res_data;
    logic res_ready = 1'b0;
    logic lrn_valid = 1'b0;
    logic [191:0] lrn_data = '0;
    logic lrn_ready;
    logic lrsp_valid;
    logic [31:0] lrsp_data;
    logic lrsp_ready = 1'b0;
    logic ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0] ahb_htrans = '0;
    logic ahb_hwrite = 1'b0;
    logic [2:0] ahb_hsize = '0;
    logic [31:0] ahb_hwdata = '0;
    logic ahb_hready = 1'b1;
    logic ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic ahb_hresp;

    cid_matcher dut (.*);

    int length [CHAINS];
    logic [MAX_LENGTH+COMPARED-1:0] sent [CHAINS];
    int longest;
    int errors;
    int compared;
    logic expected;
    logic [31:0] lfsr;

    // both domains shift together at the scan rate
    always #5 clk = ~clk;
    always #5 hclk = ~hclk;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
                    || length[chain] > MAX_LENGTH) begin
                $error("no usable length for chain %0d", chain);
                $finish;
            end
            longest = length[chain] > longest ? length[chain] : longest;
        end

        // Each chain gets its own pseudo-random stream. A flop passes on its inverted output, so a
        // chain of odd length returns the pattern inverted.
        lfsr = 32'h1d87_2b41;
        errors = 0;
        compared = 0;
        for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain] && cycle < length[chain] + COMPARED) begin
                    expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
                    compared++;
                    if (scan_out[chain] !== expected) begin
                        errors++;
                        if (errors <= 10) begin
                            $display("FAIL chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                     scan_out[chain], expected);
                        end
                    end
                end
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                sent[chain][cycle] = lfsr[7];
                scan_in[chain] = lfsr[7];
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops", chain, length[chain]);
        end
        if (errors == 0 && compared == CHAINS * COMPARED) begin
            $display("PASS scan shift: %0d chains, %0d bits compared after each chain's length", CHAINS, compared);
        end else begin
            $display("FAIL scan shift: %0d of %0d bits wrong", errors, compared);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
