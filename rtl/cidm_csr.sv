module cidm_csr #(
    parameter int CLASSES = 5
) (
    input  logic                    clk,
    input  logic                    rst,

    input  logic                    request,
    input  logic [4:0]              request_address,
    input  logic                    request_write,
    input  logic [8:0]              request_wdata,
    output logic                    acknowledge,
    output logic [31:0]             read_snapshot,
    output logic                    core_down,

    output logic [CLASSES-1:0][4:0] cfg_length,
    output logic [CLASSES-1:0]      cfg_enable,
    output logic                    clear_request,
    input  logic                    clear_busy,
    input  logic                    event_hit,
    input  logic                    event_miss,
    input  logic                    event_conflict,
    input  logic                    event_overflow,
    input  logic                    event_fail,
    input  logic [4:0]              store_used
);

    localparam int COUNTERS = 5;
    localparam logic [4:0] WORD_CTRL = 5'd2;
    localparam logic [4:0] WORD_CLASS = 5'd4;
    localparam logic [4:0] WORD_COUNTER = 5'd16;
    localparam logic [4:0] WORD_STORE_USED = 5'd21;

    logic request_seen;

    cidm_sync #(.WIDTH(1)) u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_seen)
    );

    // core status toward the fabric
    // core_down is held 16 cycles past reset before the request is checked low. With hclk at
    // 200 MHz or more, that outlasts both synchronizers (two hclk and two clk edges), so a request
    // raised just before the fabric saw core_down is always seen here, and never performed.
    logic [3:0] settle_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            core_down <= 1'b1;
            settle_count <= '0;
        end else if (core_down) begin
            if (settle_count != 4'hf) begin
                settle_count <= settle_count + 4'd1;
            end else if (!request_seen) begin
                core_down <= 1'b0;
            end
        end
    end

    // request capture
    logic        start;
    logic        access;
    logic [4:0]  address;
    logic        write;
    logic [8:0]  wdata;

    assign start = request_seen & ~acknowledge & ~access & ~core_down;

    always_ff @(posedge clk) begin
        if (start) begin
            address <= request_address;
            write <= request_write;
            wdata <= request_wdata;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            access <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            access <= start;
            if (access) begin
                acknowledge <= 1'b1;
            end else if (!request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // register writes
    logic write_ctrl;
    logic count_clear;

    assign write_ctrl = access & write & (address == WORD_CTRL);
    assign count_clear = write_ctrl & wdata[1];

    always_ff @(posedge clk) begin
        if (rst) begin
            clear_request <= 1'b0;
        end else begin
            clear_request <= write_ctrl & wdata[0];
        end
    end

    logic [CLASSES-1:0] class_enable;

    for (genvar c = 0; c < CLASSES; c++) begin : g_class
        always_ff @(posedge clk) begin
            if (rst) begin
                cfg_length[c] <= '0;
                class_enable[c] <= 1'b0;
                cfg_enable[c] <= 1'b0;
            end else if (access && write && address == WORD_CLASS + 5'(c)) begin
                cfg_length[c] <= wdata[4:0];
                class_enable[c] <= wdata[8];
                cfg_enable[c] <= wdata[8] & (wdata[4:0] != 5'd0) & (wdata[4:0] <= 5'd20);
            end
        end
    end

    // event counters
    logic [COUNTERS-1:0]       events;
    logic [COUNTERS-1:0][31:0] counts;
    logic                      busy;
    logic [4:0]                used;

    always_ff @(posedge clk) begin
        if (rst) begin
            events <= '0;
        end else begin
            events <= {event_fail, event_overflow, event_conflict, event_miss, event_hit};
        end
        busy <= clear_busy;
        used <= store_used;
    end

    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        always_ff @(posedge clk) begin
            if (rst || count_clear) begin
                counts[i] <= '0;
            end else if (events[i]) begin
                counts[i] <= counts[i] + 32'd1;
            end
        end
    end

    // read snapshot, one register per access
    logic [31:0] read_data;

    always_comb begin
        read_data = '0;
        if (address == WORD_CTRL) begin
            read_data[0] = busy;
        end
        for (int c = 0; c < CLASSES; c++) begin
            if (address == WORD_CLASS + 5'(c)) begin
                read_data[4:0] = cfg_length[c];
                read_data[8] = class_enable[c];
            end
        end
        for (int i = 0; i < COUNTERS; i++) begin
            if (address == WORD_COUNTER + 5'(i)) begin
                read_data = counts[i];
            end
        end
        if (address == WORD_STORE_USED) begin
            read_data[4:0] = used;
        end
    end

    always_ff @(posedge clk) begin
        if (access) begin
            read_snapshot <= read_data;
        end
    end

endmodule
