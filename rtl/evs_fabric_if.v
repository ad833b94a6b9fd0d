// ============================================================================
// evs_fabric_if.v   AHB-Lite register slave and domain crossings
// ============================================================================

module evs_fabric_if (
    input  wire        clk,
    input  wire        rst_n,

    // AHB-Lite slave
    input  wire        ahb_hsel,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [2:0]  ahb_hburst,
    input  wire [3:0]  ahb_hprot,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,
    output reg  [31:0] ahb_hrdata,

    // configuration banks
    output reg         bank_wr,
    output wire [5:0]  bank_addr,
    output wire [31:0] bank_wdata,
    output reg         bank_snap,
    input  wire [31:0] bank_rdata,

    // configuration copy
    output reg         cfg_req,
    input  wire        cfg_ack,

    // counter read
    output reg  [5:0]  cnt_addr,
    output reg         cnt_req,
    input  wire [31:0] cnt_data,
    input  wire        cnt_ack,
    input  wire        sched_active
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam [31:0] ID_VALUE     = 32'h4556_5301;
    localparam [5:0]  WORD_ID      = 6'h00;
    localparam [5:0]  WORD_STATUS  = 6'h01;
    localparam [3:0]  PAGE_CONFIG  = 4'h0;
    localparam [3:0]  PAGE_COUNTER = 4'h1;
    localparam [2:0]  SIZE_WORD    = 3'b010;

    // ------------------------------------------------------------------------
    // Crossings from the scheduler domain
    // ------------------------------------------------------------------------
    wire active_sync;
    wire cfg_ack_sync;
    wire cnt_ack_sync;

    evs_sync u_sync_active (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (sched_active),
        .q     (active_sync)
    );

    evs_sync u_sync_cfg_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_ack),
        .q     (cfg_ack_sync)
    );

    evs_sync u_sync_cnt_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cnt_ack),
        .q     (cnt_ack_sync)
    );

    // The synchronizer outputs are not valid in the first two cycles after
    // reset, so no copy is started before then.
    reg [1:0] settle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            settle <= 2'b00;
        else
            settle <= {settle[0], 1'b1};
    end

    // An unanswered counter request left over from a reset of either domain
    // counts as not active until its acknowledge has arrived.
    wire count_pending;
    wire sched_ready;

    assign count_pending = cnt_req ^ cnt_ack_sync;
    assign sched_ready   = active_sync & ~count_pending;

    // ------------------------------------------------------------------------
    // Address phase decode
    // ------------------------------------------------------------------------
    wire accept;
    wire size_ok;
    wire in_config;
    wire in_counter;
    wire read_access;
    wire count_start;
    wire config_write;

    assign accept       = ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign size_ok      = ahb_hsize == SIZE_WORD;
    assign in_config    = ahb_haddr[11:8] == PAGE_CONFIG;
    assign in_counter   = ahb_haddr[11:8] == PAGE_COUNTER;
    assign read_access  = accept & size_ok & ~ahb_hwrite;
    assign count_start  = read_access & in_counter & sched_ready;
    assign config_write = accept & size_ok & ahb_hwrite & in_config
                        & (ahb_haddr[7:6] == 2'b01 || ahb_haddr[7:6] == 2'b10);

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    reg         count_wait;
    wire        count_done;
    wire        copy_flag;
    wire [31:0] status_value;
    reg  [31:0] read_value;

    assign status_value = {30'd0, copy_flag, sched_ready};

    // Read data is selected from the address phase, through the banks, so
    // that ahb_hrdata is a register and a read has no wait state. This is
    // the longest path from the AHB inputs.

    always @(*) begin
        read_value = 32'd0;
        if (in_config) begin
            read_value = bank_rdata;
            if (ahb_haddr[7:2] == WORD_ID)
                read_value = ID_VALUE;
            if (ahb_haddr[7:2] == WORD_STATUS)
                read_value = status_value;
        end
    end

    // A counter read ends when its own acknowledge arrives, or at once with
    // 0 when the scheduler domain drops out of the active state.
    assign count_done = count_wait & (~active_sync | ~count_pending);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ahb_hrdata <= 32'd0;
        else if (count_done)
            ahb_hrdata <= active_sync ? cnt_data : 32'd0;
        else if (ahb_hready & ~count_wait)
            ahb_hrdata <= read_access ? read_value : 32'd0;
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------
    wire error_start;
    wire error_first;

    assign error_start = accept & ~size_ok;
    assign error_first = ahb_hresp & ~ahb_hreadyout;

    // Ready and response
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
        end else if (count_wait) begin
            ahb_hreadyout <= count_done;
            ahb_hresp     <= 1'b0;
        end else if (error_first) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b1;
        end else begin
            ahb_hreadyout <= ~(error_start | count_start);
            ahb_hresp     <= error_start;
        end
    end

    // ------------------------------------------------------------------------
    // Counter request
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_wait <= 1'b0;
            cnt_req    <= 1'b0;
            cnt_addr   <= 6'd0;
        end else if (count_wait) begin
            count_wait <= ~count_done;
        end else if (count_start) begin
            count_wait <= 1'b1;
            cnt_req    <= ~cnt_req;
            cnt_addr   <= ahb_haddr[7:2];
        end
    end

    // ------------------------------------------------------------------------
    // Bank writes
    // ------------------------------------------------------------------------
    assign bank_addr  = ahb_haddr[7:2];
    assign bank_wdata = ahb_hwdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bank_wr <= 1'b0;
        else
            bank_wr <= config_write;
    end

    // ------------------------------------------------------------------------
    // Configuration copy
    // ------------------------------------------------------------------------
    // A copy is wanted after a reset of this domain, after every mask or
    // weight write, when the scheduler domain leaves the active state and
    // for as long as it stays inactive. A second scheduler reset during its
    // initialization shows no new fall, so copies repeat until the domain
    // is active and the last one lands before any event is taken. The fall
    // is taken two cycles late so that cfg_ack_sync already shows the reset
    // value of cfg_ack, and the copy is sure to be answered.
    reg        copy_dirty;
    reg  [2:0] active_history;
    wire       copy_busy;
    wire       copy_want;
    wire       copy_issue;
    wire       active_fall;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            active_history <= 3'b000;
        else
            active_history <= {active_history[1:0], active_sync};
    end

    assign active_fall = active_history[2] & ~active_history[1];
    assign copy_busy   = bank_snap | (cfg_req ^ cfg_ack_sync);
    assign copy_want   = copy_dirty | bank_wr;
    assign copy_issue  = copy_want & ~copy_busy & settle[1];
    assign copy_flag   = copy_want | copy_busy;

    // The snapshot is taken at the edge after bank_snap and the request
    // toggles at the same edge, so it is stable for the whole handshake.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_dirty <= 1'b1;
            bank_snap  <= 1'b0;
            cfg_req    <= 1'b0;
        end else begin
            copy_dirty <= (copy_want & ~copy_issue) | active_fall | ~active_history[1];
            bank_snap  <= copy_issue;
            cfg_req    <= cfg_req ^ bank_snap;
        end
    end

endmodule
