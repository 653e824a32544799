`timescale 1ns / 1ps

module cid_matcher_capture_tb;

    localparam int CHAINS = 24;
    localparam int MAX_LENGTH = 1024;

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
    int longest;
    int fabric_chain;

    // flop values by chain and position, position 0 next to scan_in
    logic loaded [CHAINS][MAX_LENGTH];
    logic unloaded [CHAINS][MAX_LENGTH];
    logic expected [CHAINS][MAX_LENGTH];
    bit compared [CHAINS][MAX_LENGTH];
    bit fixed [CHAINS][MAX_LENGTH];
    string names [CHAINS][MAX_LENGTH];

    int classes;
    int errors;
    int total_compared;
    int pattern_errors;
    int pattern_compared;

    // position of a flop from its name, as the chain list gives it (chain * MAX_LENGTH + position)
    function automatic int locate(string name);
        int code;
        if (!$value$plusargs({"at_", name, "=%d"}, code)) begin
            $error("flop %s not found on the chains", name);
            $finish;
        end
        names[code / MAX_LENGTH][code % MAX_LENGTH] = name;
        return code;
    endfunction

    function automatic bit on_chain(string name);
        int code;
        return $value$plusargs({"at_", name, "=%d"}, code);
    endfunction

    function automatic logic value_of(string name);
        int code = locate(name);
        return loaded[code / MAX_LENGTH][code % MAX_LENGTH];
    endfunction

    function automatic void load(string name, logic value);
        int code = locate(name);
        loaded[code / MAX_LENGTH][code % MAX_LENGTH] = value;
        fixed[code / MAX_LENGTH][code % MAX_LENGTH] = 1'b1;
    endfunction

    function automatic void expect_value(string name, logic value);
        int code = locate(name);
        expected[code / MAX_LENGTH][code % MAX_LENGTH] = value;
        compared[code / MAX_LENGTH][code % MAX_LENGTH] = 1'b1;
    endfunction

    // A source in the other clock domain shifts on the same edge at which the synchronizer's first stage
    // samples it, and no hold check covers that crossing. The load therefore gives the source the same
    // value before and after the last shift, through the flop that follows it on its chain.
    function automatic void hold_steady(string name);
        int code = locate(name);
        int chain = code / MAX_LENGTH;
        int position = code % MAX_LENGTH;
        logic value = loaded[chain][position];
        if (position + 1 >= length[chain]) begin
            $error("source %s is the last flop of chain %0d and cannot be held over the last shift", name, chain);
            $finish;
        end
        if (fixed[chain][position + 1] && loaded[chain][position + 1] !== ~value) begin
            $error("the flop after source %s is held to another value", name);
            $finish;
        end
        loaded[chain][position + 1] = ~value;
        fixed[chain][position + 1] = 1'b1;
    endfunction

    function automatic void expect_word(string name, int first, int width, logic [31:0] value);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            expect_value($sformatf("%s_%0d", name, first + bit_index), value[bit_index]);
        end
    endfunction

    function automatic logic [31:0] loaded_word(string name, int first, int width);
        logic [31:0] value = '0;
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            value[bit_index] = value_of($sformatf("%s_%0d", name, first + bit_index));
        end
        return value;
    endfunction

    function automatic void load_word(string name, int first, int width, logic [31:0] value);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            load($sformatf("%s_%0d", name, first + bit_index), value[bit_index]);
        end
    endfunction

    function automatic void clear_pattern();
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int position = 0; position < MAX_LENGTH; position++) begin
                loaded[chain][position] = 1'($urandom);
                compared[chain][position] = 1'b0;
                fixed[chain][position] = 1'b0;
            end
        end
    endfunction

    // the domain that is not clocked in the capture keeps what it was loaded with
    function automatic void expect_domain_kept(bit fabric);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ((chain == fabric_chain) != fabric) continue;
            for (int position = 0; position < length[chain]; position++) begin
                expected[chain][position] = loaded[chain][position];
                compared[chain][position] = 1'b1;
            end
        end
    endfunction

    // A flop stores its scan input and passes on its inverted output, so a value reaches position p
    // after p inversions, and leaves through scan_out inverted once more.
    task automatic load_chains(logic last_core_reset_n);
        scan_en = 1'b1;
        for (int cycle = 0; cycle < longest; cycle++) begin
            if (cycle == longest - 1) rst_n = last_core_reset_n;
            for (int chain = 0; chain < CHAINS; chain++) begin
                int step = cycle - (longest - length[chain]);
                int position = length[chain] - 1 - step;
                scan_in[chain] = step < 0 ? 1'b0 : loaded[chain][position] ^ position[0];
            end
            #5 clk = 1'b1;
            hclk = 1'b1;
            #5 clk = 1'b0;
            hclk = 1'b0;
        end
    endtask

    task automatic unload_chains();
        scan_en = 1'b1;
        scan_in = '0;
        for (int cycle = 0; cycle < longest; cycle++) begin
            #4;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle < length[chain]) begin
                    unloaded[chain][length[chain] - 1 - cycle] = ~scan_out[chain] ^ cycle[0];
                end
            end
            #1 clk = 1'b1;
            hclk = 1'b1;
            #5 clk = 1'b0;
            hclk = 1'b0;
        end
    endtask

    // one pulse of one clock with scan_en low
    task automatic capture(bit fabric, logic core_reset_n, logic fabric_reset_n);
        #2 scan_en = 1'b0;
        rst_n = core_reset_n;
        hresetn = fabric_reset_n;
        #3;
        if (fabric) hclk = 1'b1;
        else clk = 1'b1;
        #5 clk = 1'b0;
        hclk = 1'b0;
        #2 scan_en = 1'b1;
        rst_n = 1'b1;
        hresetn = 1'b1;
        #3;
    endtask

    task automatic judge(string pattern);
        pattern_errors = 0;
        pattern_compared = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int position = 0; position < length[chain]; position++) begin
                if (!compared[chain][position]) continue;
                pattern_compared++;
                if (unloaded[chain][position] !== expected[chain][position]) begin
                    pattern_errors++;
                    if (pattern_errors <= 10) begin
                        $display("FAIL %s: chain %0d position %0d %s captured %b, expected %b", pattern, chain, position,
                                 names[chain][position], unloaded[chain][position], expected[chain][position]);
                    end
                end
            end
        end
        $display("pattern %s: %0d flops compared, %0d wrong", pattern, pattern_compared, pattern_errors);
        errors += pattern_errors;
        total_compared += pattern_compared;
    endtask

    task automatic run_pattern(string pattern, bit fabric, logic core_reset_n, logic fabric_reset_n);
        load_chains(core_reset_n);
        capture(fabric, core_reset_n, fabric_reset_n);
        unload_chains();
        judge(pattern);
    endtask

    localparam string RESET_STAGE = "u_reset_sync_u_sync_stage2";
    localparam string REQUEST_STAGE = "u_control_u_csr_u_request_sync_stage2";
    localparam string ACKNOWLEDGE_STAGE = "u_control_u_ahb_u_acknowledge_sync_stage2";
    localparam string CORE_DOWN_STAGE = "u_control_u_ahb_u_core_down_sync_stage2";
    localparam string CSR = "u_control_u_csr_";
    localparam string AHB = "u_control_u_ahb_";

    logic [31:0] count;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 2
                    || length[chain] > MAX_LENGTH) begin
                $error("no usable length for chain %0d", chain);
                $finish;
            end
            longest = length[chain] > longest ? length[chain] : longest;
        end
        if (!$value$plusargs("fabric_chain=%d", fabric_chain)) begin
            $error("no fabric chain given");
            $finish;
        end
        classes = 0;
        while (on_chain($sformatf("u_control_u_csr_cfg_enable_%0d", classes))) classes++;
        errors = 0;
        total_compared = 0;

        // rst_n and hresetn stay high unless a pattern drives them. The core reset of a capture comes
        // from the value loaded into the reset synchronizer's second stage.

        // core capture with the core reset loaded
        clear_pattern();
        load(RESET_STAGE, 1'b0);
        hold_steady({AHB, "request"});
        expect_value(RESET_STAGE, 1'b1);
        expect_value(REQUEST_STAGE, value_of({AHB, "request"}));
        expect_value({CSR, "core_down"}, 1'b1);
        expect_value({CSR, "access"}, 1'b0);
        expect_value({CSR, "acknowledge"}, 1'b0);
        expect_value({CSR, "clear_request"}, 1'b0);
        expect_word({CSR, "settle_count"}, 0, 4, '0);
        expect_word({CSR, "events"}, 0, 5, '0);
        for (int counter = 0; counter < 5; counter++) begin
            expect_word({CSR, "counts"}, 32 * counter, 32, '0);
        end
        expect_word({CSR, "cfg_length"}, 0, 5 * classes, '0);
        expect_word({CSR, "cfg_enable"}, 0, classes, '0);
        expect_word({CSR, "class_enable"}, 0, classes, '0);
        expect_domain_kept(1'b1);
        run_pattern("core reset", 1'b0, 1'b1, 1'b1);

        // core capture out of reset: the status clears, the counters count their events
        clear_pattern();
        load(RESET_STAGE, 1'b1);
        load({CSR, "core_down"}, 1'b1);
        load_word({CSR, "settle_count"}, 0, 4, 4'hf);
        load({CSR, "access"}, 1'b0);
        load({AHB, "request"}, 1'b0);
        load(REQUEST_STAGE, 1'b0);
        hold_steady({AHB, "request"});
        expect_value(RESET_STAGE, 1'b1);
        expect_value(REQUEST_STAGE, 1'b0);
        expect_value({CSR, "core_down"}, 1'b0);
        expect_value({CSR, "access"}, 1'b0);
        expect_value({CSR, "acknowledge"}, 1'b0);
        expect_value({CSR, "clear_request"}, 1'b0);
        expect_word({CSR, "settle_count"}, 0, 4, 4'hf);
        for (int counter = 0; counter < 5; counter++) begin
            count = loaded_word({CSR, "counts"}, 32 * counter, 32) + 32'(value_of($sformatf("%sevents_%0d", CSR, counter)));
            expect_word({CSR, "counts"}, 32 * counter, 32, count);
        end
        expect_word({CSR, "cfg_length"}, 0, 5 * classes, loaded_word({CSR, "cfg_length"}, 0, 5 * classes));
        expect_word({CSR, "cfg_enable"}, 0, classes, loaded_word({CSR, "cfg_enable"}, 0, classes));
        expect_word({CSR, "class_enable"}, 0, classes, loaded_word({CSR, "class_enable"}, 0, classes));
        expect_domain_kept(1'b1);
        run_pattern("core running", 1'b0, 1'b1, 1'b1);

        // The first stage of the reset synchronizer is off the chains. It is seen through the second
        // stage when rst_n falls before the last shift and stays low through the capture.
        clear_pattern();
        load(RESET_STAGE, 1'b1);
        expect_value(RESET_STAGE, 1'b0);
        expect_domain_kept(1'b1);
        run_pattern("rst_n low", 1'b0, 1'b0, 1'b1);

        // fabric capture, idle bus: only the settle count and the synchronizers move
        clear_pattern();
        load_word({AHB, "state"}, 0, 2, 2'd0);
        hold_steady({CSR, "acknowledge"});
        hold_steady({CSR, "core_down"});
        expect_domain_kept(1'b1);
        expect_domain_kept(1'b0);
        expect_value(ACKNOWLEDGE_STAGE, value_of({CSR, "acknowledge"}));
        expect_value(CORE_DOWN_STAGE, value_of({CSR, "core_down"}));
        expect_value({AHB, "ahb_hreadyout"}, 1'b1);
        expect_value({AHB, "ahb_hresp"}, 1'b0);
        count = loaded_word({AHB, "settle_count"}, 0, 3);
        expect_word({AHB, "settle_count"}, 0, 3, count == 7 ? 32'd7 : count + 1);
        run_pattern("fabric running", 1'b1, 1'b1, 1'b1);

        // Fabric capture with hresetn low, as the tester drives it as an input in capture. The
        // synchronizers follow the core and keep sampling.
        clear_pattern();
        load_word({AHB, "state"}, 0, 2, 2'd0);
        hold_steady({CSR, "acknowledge"});
        hold_steady({CSR, "core_down"});
        expect_domain_kept(1'b1);
        expect_domain_kept(1'b0);
        expect_value(ACKNOWLEDGE_STAGE, value_of({CSR, "acknowledge"}));
        expect_value(CORE_DOWN_STAGE, value_of({CSR, "core_down"}));
        expect_word({AHB, "state"}, 0, 2, '0);
        expect_value({AHB, "ahb_hreadyout"}, 1'b1);
        expect_value({AHB, "ahb_hresp"}, 1'b0);
        expect_value({AHB, "request"}, 1'b0);
        expect_word({AHB, "ahb_hrdata"}, 0, 32, '0);
        expect_word({AHB, "settle_count"}, 0, 3, '0);
        run_pattern("fabric reset", 1'b1, 1'b1, 1'b0);

        if (errors == 0 && total_compared > 0) begin
            $display("PASS scan capture: 5 patterns at %0d classes, %0d flops compared after one capture clock", classes,
                     total_compared);
        end else begin
            $display("FAIL scan capture: %0d of %0d flops wrong", errors, total_compared);
            $error("scan capture failed");
        end
        $finish;
    end

endmodule
