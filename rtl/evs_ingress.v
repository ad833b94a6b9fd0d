// ============================================================================
// evs_ingress.v   Add port skid registers, tag hash, slice routing
// ============================================================================

module evs_ingress #(
    parameter NUM_SLICES = 4
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,
    input  wire                       init_done,

    // packet input add-work
    input  wire                       add_pkt_valid,
    output wire                       add_pkt_ready,
    input  wire [63:0]                add_pkt_word,
    input  wire [31:0]                add_pkt_tag,
    input  wire [3:0]                 add_pkt_group,
    input  wire [1:0]                 add_pkt_type,

    // interconnect add-work
    input  wire                       add_noc_valid,
    output wire                       add_noc_ready,
    input  wire [63:0]                add_noc_word,
    input  wire [31:0]                add_noc_tag,
    input  wire [3:0]                 add_noc_group,
    input  wire [1:0]                 add_noc_type,

    // add FIFO heads, slice s at [s]
    output wire [NUM_SLICES-1:0]      pkt_valid,
    output wire [111*NUM_SLICES-1:0]  pkt_data,
    input  wire [NUM_SLICES-1:0]      pkt_pop,
    output wire [NUM_SLICES-1:0]      noc_valid,
    output wire [111*NUM_SLICES-1:0]  noc_data,
    input  wire [NUM_SLICES-1:0]      noc_pop,

    // counter events
    output reg                        cnt_add_pkt,
    output reg                        cnt_add_noc,
    output reg                        cnt_add_drop
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------
    localparam       ADD_W       = 111;
    localparam       PORT_W      = 102;
    localparam       ENTRY_W     = 110;
    localparam [7:0] SLICE_COUNT = NUM_SLICES[7:0];

    // Source 0 is the packet input port, source 1 the interconnect port.
    wire [1:0]          add_valid;
    wire [2*PORT_W-1:0] add_fields;
    wire [1:0]          add_ready;
    wire [1:0]          accepted;

    assign add_valid  = {add_noc_valid, add_pkt_valid};
    assign add_fields = {add_noc_type, add_noc_group, add_noc_tag, add_noc_word,
                         add_pkt_type, add_pkt_group, add_pkt_tag, add_pkt_word};

    assign add_pkt_ready = add_ready[0];
    assign add_noc_ready = add_ready[1];

    // ------------------------------------------------------------------------
    // Nets between the ports and the FIFOs
    // ------------------------------------------------------------------------
    wire [2*NUM_SLICES-1:0] fifo_full;
    wire [2*NUM_SLICES-1:0] fifo_push;
    wire [2*ENTRY_W-1:0]    fifo_entry;
    wire [1:0]              drop_want;
    wire [1:0]              drop_grant;

    // ------------------------------------------------------------------------
    // Add ports
    // ------------------------------------------------------------------------
    genvar p;
    genvar s;
    generate
        for (p = 0; p < 2; p = p + 1) begin : gen_port

            // skid entries
            reg              ready;
            reg [1:0]        entry_valid;
            reg              write_ptr;
            reg              read_ptr;
            reg [PORT_W-1:0] entry_0;
            reg [PORT_W-1:0] entry_1;
            wire             entry_clk_0;
            wire             entry_clk_1;

            assign add_ready[p] = ready;
            assign accepted[p]  = add_valid[p] & ready;

            evs_clock_gate u_entry_gate_0 (
                .clk  (clk),
                .en   (accepted[p] & ~write_ptr),
                .te   (scan_en),
                .gclk (entry_clk_0)
            );

            evs_clock_gate u_entry_gate_1 (
                .clk  (clk),
                .en   (accepted[p] & write_ptr),
                .te   (scan_en),
                .gclk (entry_clk_1)
            );

            always @(posedge entry_clk_0 or negedge rst_n) begin
                if (!rst_n)
                    entry_0 <= {PORT_W{1'b0}};
                else
                    entry_0 <= add_fields[PORT_W*p +: PORT_W];
            end

            always @(posedge entry_clk_1 or negedge rst_n) begin
                if (!rst_n)
                    entry_1 <= {PORT_W{1'b0}};
                else
                    entry_1 <= add_fields[PORT_W*p +: PORT_W];
            end

            // head fields
            wire [PORT_W-1:0] head;
            wire              head_valid;
            wire [63:0]       head_word;
            wire [31:0]       head_tag;
            wire [3:0]        head_group;
            wire [1:0]        head_type;

            assign head       = read_ptr ? entry_1 : entry_0;
            assign head_valid = read_ptr ? entry_valid[1] : entry_valid[0];
            assign head_word  = head[63:0];
            assign head_tag   = head[95:64];
            assign head_group = head[99:96];
            assign head_type  = head[101:100];

            // tag hash
            wire [15:0] hash;
            wire [8:0]  ctx;
            wire [7:0]  select;
            wire [7:0]  slice;

            assign hash   = head_tag[31:16] ^ head_tag[15:0];
            assign ctx    = hash[8:0] ^ {2'b00, hash[15:9]};
            assign select = hash[15:8] ^ {hash[0], hash[7:1]};
            assign slice  = select % SLICE_COUNT;

            // routing
            wire [NUM_SLICES-1:0] target;
            wire                  reserved;
            wire                  room;
            wire                  move;

            for (s = 0; s < NUM_SLICES; s = s + 1) begin : gen_target
                assign target[s] = (slice == s);
                assign fifo_push[NUM_SLICES*p + s] = head_valid & ~reserved & target[s] & ~fifo_full[NUM_SLICES*p + s];
            end

            assign reserved     = head_type[1];
            assign room         = ~|(target & fifo_full[NUM_SLICES*p +: NUM_SLICES]);
            assign drop_want[p] = head_valid & reserved;
            assign move         = reserved ? drop_grant[p] : (head_valid & room);

            assign fifo_entry[ENTRY_W*p +: ENTRY_W] = {head_type[0], head_group, ctx, head_tag, head_word};

            // skid state
            wire [1:0] write_sel;
            wire [1:0] read_sel;
            wire [1:0] entry_valid_next;

            assign write_sel        = {write_ptr, ~write_ptr};
            assign read_sel         = {read_ptr, ~read_ptr};
            assign entry_valid_next = ({2{accepted[p]}} & write_sel) | (entry_valid & ~({2{move}} & read_sel));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    ready       <= 1'b0;
                    entry_valid <= 2'b00;
                    write_ptr   <= 1'b0;
                    read_ptr    <= 1'b0;
                end else begin
                    ready       <= init_done & ~&entry_valid_next;
                    entry_valid <= entry_valid_next;
                    write_ptr   <= write_ptr ^ accepted[p];
                    read_ptr    <= read_ptr ^ move;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Reserved type drop
    // ------------------------------------------------------------------------
    // Both ports can hold a reserved add in the same cycle, but the drop
    // count takes one per cycle, so the ports take turns.
    reg drop_turn;

    assign drop_grant[0] = drop_want[0] & (~drop_want[1] | ~drop_turn);
    assign drop_grant[1] = drop_want[1] & (~drop_want[0] | drop_turn);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drop_turn <= 1'b0;
        else if (&drop_want)
            drop_turn <= ~drop_turn;
    end

    // ------------------------------------------------------------------------
    // Counter events
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnt_add_pkt  <= 1'b0;
            cnt_add_noc  <= 1'b0;
            cnt_add_drop <= 1'b0;
        end else begin
            cnt_add_pkt  <= accepted[0];
            cnt_add_noc  <= accepted[1];
            cnt_add_drop <= |drop_grant;
        end
    end

    // ------------------------------------------------------------------------
    // Add FIFOs, one per source and slice
    // ------------------------------------------------------------------------
    // Type bit 1 is always 0 in a slice entry, so it is a constant and not
    // a flop.
    generate
        for (s = 0; s < NUM_SLICES; s = s + 1) begin : gen_fifo
            wire [ENTRY_W-1:0] pkt_head;
            wire [ENTRY_W-1:0] noc_head;

            evs_add_fifo #(
                .WIDTH (ENTRY_W)
            ) u_pkt_fifo (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .push       (fifo_push[s]),
                .push_data  (fifo_entry[ENTRY_W-1:0]),
                .full       (fifo_full[s]),
                .head_valid (pkt_valid[s]),
                .head_data  (pkt_head),
                .pop        (pkt_pop[s])
            );

            evs_add_fifo #(
                .WIDTH (ENTRY_W)
            ) u_noc_fifo (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .push       (fifo_push[NUM_SLICES + s]),
                .push_data  (fifo_entry[ENTRY_W +: ENTRY_W]),
                .full       (fifo_full[NUM_SLICES + s]),
                .head_valid (noc_valid[s]),
                .head_data  (noc_head),
                .pop        (noc_pop[s])
            );

            assign pkt_data[ADD_W*s +: ADD_W] = {1'b0, pkt_head};
            assign noc_data[ADD_W*s +: ADD_W] = {1'b0, noc_head};
        end
    endgenerate

endmodule
