`timescale 1ns / 1ps

module cidm_control_tb #(
    parameter int CLASSES = 5
);

    localparam logic [31:0] BLOCK_ID = 32'h4349_4401;
    localparam int MAX_TRANSFERS = 64;

    logic                    clk = 1'b0;
    logic                    hclk = 1'b0;
    logic                    rst_n = 1'b0;
    logic                    hresetn = 1'b0;
    logic                    rst;
    logic                    ahb_hsel = 1'b0;
    logic [11:0]             ahb_haddr = '0;
    logic [1:0]              ahb_htrans = '0;
    logic                    ahb_hwrite = 1'b0;
    logic [2:0]              ahb_hsize = 3'd2;
    logic [31:0]             ahb_hwdata = '0;
    logic                    ahb_hreadyout;
    logic [31:0]             ahb_hrdata;
    logic                    ahb_hresp;
    logic [CLASSES-1:0][4:0] cfg_length;
    logic [CLASSES-1:0]      cfg_enable;
    logic                    clear_request;
    logic                    clear_busy = 1'b0;
    logic                    event_hit = 1'b0;
    logic                    event_miss = 1'b0;
    logic                    event_conflict = 1'b0;
    logic                    event_overflow = 1'b0;
    logic                    event_fail = 1'b0;
    logic [4:0]              store_used = '0;

    // the two clocks drift against each other
    always #0.4445 clk = ~clk;
    initial begin
        #1.3;
        forever #2.0 hclk = ~hclk;
    end

    cidm_reset_sync u_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (rst)
    );

    cidm_control #(.CLASSES(CLASSES)) dut (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hreadyout),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hresp      (ahb_hresp),
        .clk            (clk),
        .rst            (rst),
        .cfg_length     (cfg_length),
        .cfg_enable     (cfg_enable),
        .clear_request  (clear_request),
        .clear_busy     (clear_busy),
        .event_hit      (event_hit),
        .event_miss     (event_miss),
        .event_conflict (event_conflict),
        .event_overflow (event_overflow),
        .event_fail     (event_fail),
        .store_used     (store_used)
    );

    int errors = 0;

    task automatic fail(input string message);
        $display("ERROR at %0t ns: %s", $realtime, message);
        errors++;
    endtask

    // pipelined AHB-Lite master
    logic        txn_write[MAX_TRANSFERS];
    logic [11:0] txn_addr[MAX_TRANSFERS];
    logic [2:0]  txn_size[MAX_TRANSFERS];
    logic [31:0] txn_wdata[MAX_TRANSFERS];
    logic [31:0] txn_rdata[MAX_TRANSFERS];
    logic        txn_resp[MAX_TRANSFERS];
    int          txn_waits[MAX_TRANSFERS];
    int          txn_count = 0;
    bit          start_now = 1'b0;

    task automatic queue(input logic write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size = 3'd2);
        txn_write[txn_count] = write;
        txn_addr[txn_count] = addr;
        txn_size[txn_count] = size;
        txn_wdata[txn_count] = wdata;
        txn_count++;
    endtask

    task automatic drive_address(input int index);
        if (index < txn_count) begin
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = txn_addr[index];
            ahb_hwrite = txn_write[index];
            ahb_hsize = txn_size[index];
        end else begin
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
        end
    endtask

    // Runs the queued transfers back to back. With start_now set, the first address
    // phase is driven at once instead of after the next edge.
    task automatic run();
        int  next = 0;
        int  data = -1;
        bit  error_first = 1'b0;
        if (!start_now) begin
            @(posedge hclk);
            #0.2;
        end
        drive_address(next);
        while (next < txn_count || data >= 0) begin
            @(posedge hclk);
            if (ahb_hreadyout) begin
                if (data >= 0) begin
                    txn_rdata[data] = ahb_hrdata;
                    txn_resp[data] = ahb_hresp;
                    if (ahb_hresp && !error_first) begin
                        fail($sformatf("transfer %0d: ERROR without its first cycle", data));
                    end
                end
                data = -1;
                error_first = 1'b0;
                if (next < txn_count) begin
                    data = next;
                    txn_waits[data] = 0;
                    next++;
                end
                #0.2;
                drive_address(next);
                if (data >= 0) begin
                    ahb_hwdata = txn_wdata[data];
                end
            end else begin
                if (data < 0) begin
                    fail("wait state outside a data phase");
                end else begin
                    txn_waits[data]++;
                    if (ahb_hresp) begin
                        error_first = 1'b1;
                    end else if (error_first) begin
                        fail("ERROR response withdrawn");
                    end
                end
                if (data >= 0 && txn_waits[data] > 40) begin
                    fail("transfer never completes");
                    break;
                end
            end
        end
        txn_count = 0;
        start_now = 1'b0;
    endtask

    task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output logic resp, output int waits);
        queue(write, addr, wdata);
        run();
        rdata = txn_rdata[0];
        resp = txn_resp[0];
        waits = txn_waits[0];
    endtask

    task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic resp_expected = 1'b0);
        logic [31:0] rdata;
        logic        resp;
        int          waits;
        access(1'b0, addr, '0, rdata, resp, waits);
        if (resp != resp_expected) begin
            fail($sformatf("read 0x%03x: response %0d, expected %0d", addr, resp, resp_expected));
        end else if (!resp && rdata != value) begin
            fail($sformatf("read 0x%03x: 0x%08x, expected 0x%08x", addr, rdata, value));
        end
    endtask

    task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input logic resp_expected = 1'b0);
        logic [31:0] rdata;
        logic        resp;
        int          waits;
        access(1'b1, addr, value, rdata, resp, waits);
        if (resp != resp_expected) begin
            fail($sformatf("write 0x%03x: response %0d, expected %0d", addr, resp, resp_expected));
        end
    endtask

    task automatic wait_core_up();
        logic [31:0] rdata;
        logic        resp;
        int          waits;
        int          polls = 0;
        do begin
            access(1'b0, 12'h004, '0, rdata, resp, waits);
            polls++;
        end while (rdata[0] && polls < 100);
        if (rdata[0]) begin
            fail("CORE_DOWN never clears");
        end
    endtask

    function automatic logic [31:0] class_value(input logic [4:0] length, input logic enable);
        return {23'd0, enable, 3'd0, length};
    endfunction

    // core-side monitors
    int clear_pulses = 0;
    always @(posedge clk) begin
        if (clear_request) begin
            clear_pulses++;
        end
    end

    task automatic pulse_events(input int hits, input int misses, input int conflicts, input int overflows, input int fails);
        int most = hits;
        if (misses > most) most = misses;
        if (conflicts > most) most = conflicts;
        if (overflows > most) most = overflows;
        if (fails > most) most = fails;
        for (int i = 0; i < most; i++) begin
            @(posedge clk);
            #0.1;
            event_hit = i < hits;
            event_miss = i < misses;
            event_conflict = i < conflicts;
            event_overflow = i < overflows;
            event_fail = i < fails;
            @(posedge clk);
            #0.1;
            {event_hit, event_miss, event_conflict, event_overflow, event_fail} = '0;
        end
        repeat (4) @(posedge clk);
    endtask

    // registers
    task automatic test_registers();
        logic [31:0] rdata;
        logic        resp;
        int          waits;

        access(1'b0, 12'h000, '0, rdata, resp, waits);
        if (resp || rdata != BLOCK_ID || waits != 0) begin
            fail($sformatf("ID 0x%08x, response %0d, %0d wait states", rdata, resp, waits));
        end
        access(1'b0, 12'h004, '0, rdata, resp, waits);
        if (resp || rdata != 0 || waits != 0) begin
            fail($sformatf("STATUS 0x%08x, response %0d, %0d wait states", rdata, resp, waits));
        end

        for (int c = 0; c < CLASSES; c++) begin
            access(1'b1, 12'(16 + 4 * c), 32'hffff_fe00 | class_value(5'(3 + 5 * c), 1'b1), rdata, resp, waits);
            if (resp || waits < 2 || waits > 12) begin
                fail($sformatf("CLASS %0d write: response %0d, %0d wait states", c, resp, waits));
            end
        end
        for (int c = 0; c < CLASSES; c++) begin
            expect_read(12'(16 + 4 * c), class_value(5'(3 + 5 * c), 1'b1));
            if (cfg_length[c] != 5'(3 + 5 * c) || cfg_enable[c] != (3 + 5 * c <= 20)) begin
                fail($sformatf("class %0d outputs %0d %0d", c, cfg_length[c], cfg_enable[c]));
            end
        end

        // effective enable needs a length from 1 to 20
        for (int length = 0; length < 32; length++) begin
            for (int enable = 0; enable < 2; enable++) begin
                expect_write(12'h010, class_value(5'(length), 1'(enable)));
                if (cfg_length[0] != 5'(length) || cfg_enable[0] != (enable == 1 && length >= 1 && length <= 20)) begin
                    fail($sformatf("class 0 outputs for length %0d enable %0d", length, enable));
                end
            end
        end
        expect_read(12'h010, class_value(5'd31, 1'b1));

        // back-to-back transfers, the last one reading the first
        queue(1'b1, 12'h014, class_value(5'd7, 1'b1));
        queue(1'b0, 12'h000, '0);
        queue(1'b1, 12'h010, class_value(5'd20, 1'b0));
        queue(1'b0, 12'h014, '0);
        queue(1'b0, 12'h010, '0);
        run();
        if (txn_resp[0] || txn_resp[2] || txn_rdata[1] != BLOCK_ID || txn_rdata[3] != class_value(5'd7, 1'b1) || txn_rdata[4] != class_value(5'd20, 1'b0)) begin
            fail("back-to-back transfers");
        end

        // read-only registers ignore writes
        expect_write(12'h000, 32'h0);
        expect_write(12'h004, 32'h1);
        expect_write(12'h040, 32'h1234);
        expect_write(12'h054, 32'h1f);
        expect_read(12'h000, BLOCK_ID);
        expect_read(12'h040, 32'h0);
        expect_read(12'h054, 32'h0);
    endtask

    task automatic test_errors();
        logic [31:0] kept;
        logic [31:0] rdata;
        logic        resp;
        int          waits;

        expect_write(12'h010, class_value(5'd9, 1'b1));
        kept = class_value(5'd9, 1'b1);

        // sizes other than a word
        for (int size = 0; size < 8; size++) begin
            if (size != 2) begin
                queue(1'b1, 12'h010, class_value(5'd1, 1'b0), 3'(size));
                queue(1'b0, 12'h000, '0, 3'(size));
                run();
                if (!txn_resp[0] || !txn_resp[1]) begin
                    fail($sformatf("size %0d not refused", size));
                end
                if (txn_waits[0] != 1) begin
                    fail($sformatf("size %0d: ERROR took %0d wait states", size, txn_waits[0]));
                end
            end
        end

        // misaligned and unlisted addresses
        for (int offset = 1; offset < 4; offset++) begin
            queue(1'b1, 12'(16 + offset), class_value(5'd2, 1'b0));
            queue(1'b0, 12'(offset), '0);
            run();
            if (!txn_resp[0] || !txn_resp[1]) begin
                fail($sformatf("misaligned offset %0d not refused", offset));
            end
        end
        for (int address = 0; address < 4096; address += 4) begin
            bit listed;
            listed = address <= 12'h008 || (address >= 12'h010 && address < 12'h010 + 4 * CLASSES) || (address >= 12'h040 && address <= 12'h054);
            if (!listed && (address < 12'h100 || address % 256 == 0 || address >= 12'hff0)) begin
                queue(1'b1, 12'(address), class_value(5'd3, 1'b1));
                run();
                if (!txn_resp[0]) begin
                    fail($sformatf("address 0x%03x not refused", address));
                end
            end
        end
        expect_read(12'h010, kept);

        // an ERROR between two good transfers
        queue(1'b0, 12'h010, '0);
        queue(1'b1, 12'h00c, 32'h0);
        queue(1'b0, 12'h000, '0);
        run();
        if (txn_resp[0] || !txn_resp[1] || txn_resp[2] || txn_rdata[0] != kept || txn_rdata[2] != BLOCK_ID) begin
            fail("ERROR between good transfers");
        end
        access(1'b0, 12'h008, '0, rdata, resp, waits);
        if (resp) begin
            fail("CTRL read refused");
        end
    endtask

    task automatic test_counters();
        logic [31:0] rdata;
        logic        resp;
        int          waits;
        int          counts[5] = '{5, 3, 7, 2, 4};

        pulse_events(counts[0], counts[1], counts[2], counts[3], counts[4]);
        for (int i = 0; i < 5; i++) begin
            expect_read(12'(12'h040 + 4 * i), 32'(counts[i]));
        end

        // back-to-back events
        @(posedge clk);
        #0.1;
        event_hit = 1'b1;
        event_fail = 1'b1;
        repeat (10) @(posedge clk);
        #0.1;
        event_hit = 1'b0;
        event_fail = 1'b0;
        repeat (4) @(posedge clk);
        expect_read(12'h040, 32'(counts[0] + 10));
        expect_read(12'h050, 32'(counts[4] + 10));

        store_used = 5'd16;
        clear_busy = 1'b1;
        repeat (4) @(posedge clk);
        expect_read(12'h054, 32'd16);
        expect_read(12'h008, 32'd1);
        store_used = 5'd5;
        clear_busy = 1'b0;
        repeat (4) @(posedge clk);
        expect_read(12'h054, 32'd5);
        expect_read(12'h008, 32'd0);

        // COUNT_CLEAR zeroes every counter and reads 0
        clear_pulses = 0;
        expect_write(12'h008, 32'h2);
        for (int i = 0; i < 5; i++) begin
            expect_read(12'(12'h040 + 4 * i), 32'd0);
        end
        expect_read(12'h008, 32'd0);
        if (clear_pulses != 0) begin
            fail("COUNT_CLEAR pulsed clear_request");
        end
        expect_read(12'h010, class_value(5'd9, 1'b1));

        // TABLE_CLEAR gives exactly one pulse
        pulse_events(1, 1, 1, 1, 1);
        expect_write(12'h008, 32'h1);
        repeat (4) @(posedge clk);
        if (clear_pulses != 1) begin
            fail($sformatf("TABLE_CLEAR gave %0d pulses", clear_pulses));
        end
        expect_read(12'h040, 32'd1);
        expect_write(12'h008, 32'h3);
        repeat (4) @(posedge clk);
        if (clear_pulses != 2) begin
            fail($sformatf("TABLE_CLEAR with COUNT_CLEAR gave %0d pulses", clear_pulses - 1));
        end
        expect_read(12'h040, 32'd0);
        expect_write(12'h008, 32'h0);
        repeat (4) @(posedge clk);
        if (clear_pulses != 2) begin
            fail("a write of 0 to CTRL pulsed clear_request");
        end
    endtask

    // fabric reset, then a transfer in the first cycle after it
    task automatic fabric_reset_then_access(input logic [4:0] length);
        @(posedge hclk);
        #0.2;
        hresetn = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        @(posedge hclk);
        repeat (3) begin
            @(posedge hclk);
            if (!ahb_hreadyout || ahb_hresp) begin
                fail("hreadyout low or hresp high in fabric reset");
            end
        end
        #0.2;
        hresetn = 1'b1;
        queue(1'b1, 12'h018, class_value(length, 1'b1));
        queue(1'b0, 12'h018, '0);
        queue(1'b0, 12'h004, '0);
        start_now = 1'b1;
        run();
        if (txn_resp[0] || txn_resp[1] || txn_rdata[1] != class_value(length, 1'b1) || txn_rdata[2] != 0) begin
            fail($sformatf("first access after fabric reset: %0d %0d 0x%08x", txn_resp[0], txn_resp[1], txn_rdata[1]));
        end
    endtask

    task automatic test_fabric_reset();
        fabric_reset_then_access(5'd11);

        // fabric reset during a pending core transfer
        for (int delay = 0; delay < 12; delay++) begin
            fork
                begin
                    queue(1'b1, 12'h01c, class_value(5'd4, 1'b1));
                    run();
                end
                begin
                    repeat (delay + 2) @(posedge hclk);
                end
            join_any
            disable fork;
            txn_count = 0;
            fabric_reset_then_access(5'(12 + delay));
        end
        expect_read(12'h010, class_value(5'd9, 1'b1));
    endtask

    // core reset alone
    task automatic test_core_reset();
        logic [31:0] rdata;
        logic        resp;
        int          waits;

        expect_write(12'h010, class_value(5'd6, 1'b1));
        pulse_events(2, 0, 0, 0, 0);
        @(posedge clk);
        rst_n = 1'b0;
        repeat (8) @(posedge hclk);
        access(1'b0, 12'h004, '0, rdata, resp, waits);
        if (resp || rdata != 1) begin
            fail("STATUS does not show CORE_DOWN in core reset");
        end
        access(1'b1, 12'h010, class_value(5'd2, 1'b1), rdata, resp, waits);
        if (!resp || waits != 1) begin
            fail($sformatf("core write in core reset: response %0d, %0d wait states", resp, waits));
        end
        expect_read(12'h040, 0, 1'b1);
        expect_read(12'h000, BLOCK_ID);
        rst_n = 1'b1;
        wait_core_up();
        expect_read(12'h010, 32'd0);
        expect_read(12'h040, 32'd0);
        if (cfg_length[0] != 0 || cfg_enable != 0) begin
            fail("configuration survived the core reset");
        end
    endtask

    // A core reset shorter than one hclk period at many points of one core transfer.
    // The response must agree with the core: OKAY only if the access was made, and
    // ERROR only if it was not made after the reset.
    logic     watch = 1'b0;
    bit       seen_change;
    bit       change_after_reset;
    bit       reset_seen;
    logic [4:0] watch_length;

    always @(posedge clk) begin
        if (watch) begin
            if (cfg_length[1] == watch_length) begin
                seen_change = 1'b1;
                if (reset_seen && !rst) begin
                    change_after_reset = 1'b1;
                end
            end
            if (rst) begin
                reset_seen = 1'b1;
            end
        end
    end

    task automatic short_core_reset(input logic write, input real offset, input real width, input int round);
        logic [31:0] rdata;
        logic        resp;
        int          waits;
        int          hits = 3 + round % 5;

        watch_length = 5'(1 + round % 20);
        seen_change = 1'b0;
        change_after_reset = 1'b0;
        reset_seen = 1'b0;
        if (!write) begin
            pulse_events(hits, 0, 0, 0, 0);
        end
        @(posedge hclk);
        watch = 1'b1;
        fork
            begin
                if (write) begin
                    access(1'b1, 12'h014, class_value(watch_length, 1'b1), rdata, resp, waits);
                end else begin
                    access(1'b0, 12'h040, '0, rdata, resp, waits);
                end
            end
            begin
                #(offset);
                rst_n = 1'b0;
                #(width);
                rst_n = 1'b1;
            end
        join
        repeat (10) @(posedge clk);
        wait_core_up();
        watch = 1'b0;
        if (!reset_seen) begin
            fail("short core reset not taken");
        end
        if (write) begin
            if (!resp && !seen_change) begin
                fail($sformatf("write at offset %0.3f: OKAY without the change", offset));
            end
            if (resp && change_after_reset) begin
                fail($sformatf("write at offset %0.3f: ERROR with the change", offset));
            end
            expect_read(12'h014, change_after_reset ? class_value(watch_length, 1'b1) : 32'd0);
        end else begin
            if (!resp && rdata != 32'(hits)) begin
                fail($sformatf("read at offset %0.3f: OKAY with %0d, counter held %0d", offset, rdata, hits));
            end
            expect_read(12'h040, 32'd0);
        end
        expect_write(12'h014, 32'd0);
        okay_count += !resp;
        error_count += resp;
    endtask

    int okay_count = 0;
    int error_count = 0;

    task automatic test_short_core_reset();
        real widths[3] = '{1.0, 2.2, 3.6};
        int  round = 0;
        for (int write = 1; write >= 0; write--) begin
            okay_count = 0;
            error_count = 0;
            for (int w = 0; w < 3; w++) begin
                for (real offset = 0.0; offset < 24.0; offset += 0.61) begin
                    short_core_reset(1'(write), offset, widths[w], round);
                    round++;
                end
            end
            $display("short core reset during %s: %0d OKAY, %0d ERROR", write ? "write" : "counter read", okay_count, error_count);
            if (okay_count == 0 || error_count == 0) begin
                fail("short core resets did not reach both outcomes");
            end
        end
    endtask

    initial begin
        #4000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    initial begin
        repeat (5) @(posedge hclk);
        #0.2;
        rst_n = 1'b1;
        hresetn = 1'b1;
        wait_core_up();

        test_registers();
        test_errors();
        test_counters();
        test_fabric_reset();
        test_core_reset();
        test_short_core_reset();

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
