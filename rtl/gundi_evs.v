// ============================================================================
// gundi_evs.v   Atomic-flow event scheduler, top level
// ============================================================================

module gundi_evs #(
    parameter NUM_SLICES = 5
) (
    // clocks and resets
    input  wire            sched_clk,
    input  wire            sched_rst_n,
    input  wire            fabric_clk,
    input  wire            fabric_rst_n,
    input  wire            test_clk,
    input  wire            test_rst_n,

    // packet input add-work
    input  wire            add_pkt_valid,
    output wire            add_pkt_ready,
    input  wire [63:0]     add_pkt_word,
    input  wire [31:0]     add_pkt_tag,
    input  wire [3:0]      add_pkt_group,
    input  wire [1:0]      add_pkt_type,

    // interconnect add-work
    input  wire            add_noc_valid,
    output wire            add_noc_ready,
    input  wire [63:0]     add_noc_word,
    input  wire [31:0]     add_noc_tag,
    input  wire [3:0]      add_noc_group,
    input  wire [1:0]      add_noc_type,

    // dispatch and release, core c at bit c
    output wire [15:0]     disp_valid,
    input  wire [15:0]     disp_ready,
    output wire [1535:0]   disp_data,
    input  wire [15:0]     rel_valid,
    output wire [15:0]     rel_ready,

    // AHB-Lite slave
    input  wire            ahb_hsel,
    input  wire [11:0]     ahb_haddr,
    input  wire [1:0]      ahb_htrans,
    input  wire            ahb_hwrite,
    input  wire [2:0]      ahb_hsize,
    input  wire [2:0]      ahb_hburst,
    input  wire [3:0]      ahb_hprot,
    input  wire [31:0]     ahb_hwdata,
    input  wire            ahb_hready,
    output wire            ahb_hreadyout,
    output wire            ahb_hresp,
    output wire [31:0]     ahb_hrdata,

    // test
    input  wire            test_mode,
    input  wire            test_shift,
    input  wire            scan_en,
    input  wire [15:0]     scan_in,
    output wire [15:0]     scan_out
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------
    localparam NUM_CORES  = 16;
    localparam NUM_RET    = (NUM_SLICES + 1) / 2;
    localparam ADD_W      = 111;

    // Scan group of each unit. The groups are contiguous floorplan
    // regions, each holding about a quarter of the scan flops.
    localparam GROUP_INGRESS = 0;
    localparam GROUP_REGS    = 0;
    localparam GROUP_QUEUE   = 1;
    localparam GROUP_PORT_LO = 2;
    localparam GROUP_PORT_HI = 3;

    // Slice s is in scan group s mod 4.

    // ------------------------------------------------------------------------
    // Test control, group clocks and resets
    // ------------------------------------------------------------------------
    wire [3:0] shift_clk;
    wire       shift_sel;
    wire       sram_off;
    wire [3:0] clk_sched;
    wire [3:0] clk_fabric;
    wire       sched_rst_sync_n;
    wire       fabric_rst_sync_n;

    evs_test_control u_test (
        .test_clk   (test_clk),
        .test_rst_n (test_rst_n),
        .test_mode  (test_mode),
        .test_shift (test_shift),
        .shift_clk  (shift_clk),
        .shift_sel  (shift_sel),
        .sram_off   (sram_off)
    );

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_group_clock
            evs_clock_mux u_mux_sched (
                .clk0    (sched_clk),
                .clk1    (shift_clk[g]),
                .sel     (shift_sel),
                .clk_out (clk_sched[g])
            );
            evs_clock_mux u_mux_fabric (
                .clk0    (fabric_clk),
                .clk1    (shift_clk[g]),
                .sel     (shift_sel),
                .clk_out (clk_fabric[g])
            );
        end
    endgenerate

    evs_reset_sync u_sched_reset (
        .clk       (clk_sched[GROUP_REGS]),
        .arst_n    (sched_rst_n),
        .test_mode (test_mode),
        .rst_n     (sched_rst_sync_n)
    );

    evs_reset_sync u_fabric_reset (
        .clk       (clk_fabric[GROUP_REGS]),
        .arst_n    (fabric_rst_n),
        .test_mode (test_mode),
        .rst_n     (fabric_rst_sync_n)
    );

    // ------------------------------------------------------------------------
    // Inter-unit nets
    // ------------------------------------------------------------------------

    // configuration in the scheduler domain
    wire [255:0]                 cfg_mask;
    wire [63:0]                  cfg_weight;
    wire                         cfg_landed;

    // add FIFO heads, slice s at [s]
    wire [NUM_SLICES-1:0]        pkt_valid;
    wire [ADD_W*NUM_SLICES-1:0]  pkt_data;
    wire [NUM_SLICES-1:0]        pkt_pop;
    wire [NUM_SLICES-1:0]        noc_valid;
    wire [ADD_W*NUM_SLICES-1:0]  noc_data;
    wire [NUM_SLICES-1:0]        noc_pop;
    wire [NUM_SLICES-1:0]        slice_init_done;
    wire                         init_done;

    // releases waiting at the ports
    wire [NUM_CORES-1:0]         rel_pend;
    wire [3*NUM_CORES-1:0]       rel_pend_slice;
    wire [9*NUM_CORES-1:0]       rel_pend_ctx;
    wire [NUM_CORES*NUM_SLICES-1:0] rel_req;
    wire [NUM_CORES*NUM_SLICES-1:0] rel_take;
    wire [NUM_CORES-1:0]         rel_taken;

    // dequeued handles waiting for their slice
    wire [NUM_CORES*NUM_SLICES-1:0] dsp_req;
    wire [9*NUM_CORES-1:0]       dsp_event;
    wire [NUM_CORES*NUM_SLICES-1:0] dsp_take;

    // enqueue requests
    wire [NUM_SLICES-1:0]        enq_valid;
    wire [4*NUM_SLICES-1:0]      enq_core;
    wire [9*NUM_SLICES-1:0]      enq_event;
    wire [NUM_SLICES-1:0]        enq_grant;

    // queue state
    wire [8*NUM_CORES-1:0]       depth;
    wire [15:0]                  room_limit;
    wire [15:0]                  room_any;
    wire                         depth_fall;
    wire [NUM_CORES-1:0]         can_take;
    wire [NUM_CORES-1:0]         port_loaded;

    // return buses, slice s on bus s/2
    wire [NUM_SLICES-1:0]        sret_valid;
    wire [4*NUM_SLICES-1:0]      sret_core;
    wire [96*NUM_SLICES-1:0]     sret_data;
    wire [9*NUM_SLICES-1:0]      sret_ctx;
    wire [NUM_SLICES-1:0]        sret_parallel;
    wire [NUM_RET-1:0]           ret_valid;
    wire [4*NUM_RET-1:0]         ret_core;
    wire [96*NUM_RET-1:0]        ret_data;
    wire [3*NUM_RET-1:0]         ret_slice;
    wire [9*NUM_RET-1:0]         ret_ctx;
    wire [NUM_RET-1:0]           ret_parallel;

    // counter events
    wire                         cnt_add_pkt;
    wire                         cnt_add_noc;
    wire                         cnt_add_drop;
    wire [NUM_CORES-1:0]         cnt_disp;
    wire [NUM_CORES-1:0]         cnt_rel;
    wire [NUM_CORES-1:0]         cnt_rel_discard;
    wire [NUM_SLICES-1:0]        cnt_slice_op;
    wire [NUM_SLICES-1:0]        cnt_slice_wait;

    assign init_done = &slice_init_done;

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------
    evs_ingress #(
        .NUM_SLICES (NUM_SLICES)
    ) u_ingress (
        .clk            (clk_sched[GROUP_INGRESS]),
        .rst_n          (sched_rst_sync_n),
        .scan_en        (scan_en),
        .init_done      (init_done),
        .add_pkt_valid  (add_pkt_valid),
        .add_pkt_ready  (add_pkt_ready),
        .add_pkt_word   (add_pkt_word),
        .add_pkt_tag    (add_pkt_tag),
        .add_pkt_group  (add_pkt_group),
        .add_pkt_type   (add_pkt_type),
        .add_noc_valid  (add_noc_valid),
        .add_noc_ready  (add_noc_ready),
        .add_noc_word   (add_noc_word),
        .add_noc_tag    (add_noc_tag),
        .add_noc_group  (add_noc_group),
        .add_noc_type   (add_noc_type),
        .pkt_valid      (pkt_valid),
        .pkt_data       (pkt_data),
        .pkt_pop        (pkt_pop),
        .noc_valid      (noc_valid),
        .noc_data       (noc_data),
        .noc_pop        (noc_pop),
        .cnt_add_pkt    (cnt_add_pkt),
        .cnt_add_noc    (cnt_add_noc),
        .cnt_add_drop   (cnt_add_drop)
    );

    // ------------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------------
    genvar s;
    generate
        for (s = 0; s < NUM_SLICES; s = s + 1) begin : gen_slice
            evs_slice #(
                .SLICE_ID   (s),
                .NUM_SLICES (NUM_SLICES)
            ) u_slice (
                .clk          (clk_sched[s % 4]),
                .rst_n        (sched_rst_sync_n),
                .sram_off     (sram_off),
                .scan_en      (scan_en),
                .pkt_valid    (pkt_valid[s]),
                .pkt_data     (pkt_data[ADD_W*s +: ADD_W]),
                .pkt_pop      (pkt_pop[s]),
                .noc_valid    (noc_valid[s]),
                .noc_data     (noc_data[ADD_W*s +: ADD_W]),
                .noc_pop      (noc_pop[s]),
                .rel_req      (rel_req[NUM_CORES*s +: NUM_CORES]),
                .rel_ctx      (rel_pend_ctx),
                .rel_take     (rel_take[NUM_CORES*s +: NUM_CORES]),
                .dsp_req      (dsp_req[NUM_CORES*s +: NUM_CORES]),
                .dsp_event    (dsp_event),
                .dsp_take     (dsp_take[NUM_CORES*s +: NUM_CORES]),
                .depth        (depth),
                .room_limit   (room_limit),
                .room_any     (room_any),
                .depth_fall   (depth_fall),
                .cfg_mask     (cfg_mask),
                .cfg_weight   (cfg_weight),
                .cfg_landed   (cfg_landed),
                .enq_valid    (enq_valid[s]),
                .enq_core     (enq_core[4*s +: 4]),
                .enq_event    (enq_event[9*s +: 9]),
                .enq_grant    (enq_grant[s]),
                .ret_valid    (sret_valid[s]),
                .ret_core     (sret_core[4*s +: 4]),
                .ret_data     (sret_data[96*s +: 96]),
                .ret_ctx      (sret_ctx[9*s +: 9]),
                .ret_parallel (sret_parallel[s]),
                .init_done    (slice_init_done[s]),
                .cnt_op       (cnt_slice_op[s]),
                .cnt_wait     (cnt_slice_wait[s])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Return buses, two slices of opposite issue parity on each
    // ------------------------------------------------------------------------
    genvar r;
    generate
        for (r = 0; r < NUM_RET; r = r + 1) begin : gen_return
            if (2 * r + 1 < NUM_SLICES) begin : gen_pair
                evs_return_merge #(
                    .SLICE_A (2 * r),
                    .SLICE_B (2 * r + 1)
                ) u_merge (
                    .a_valid      (sret_valid[2*r]),
                    .a_core       (sret_core[4*(2*r) +: 4]),
                    .a_data       (sret_data[96*(2*r) +: 96]),
                    .a_ctx        (sret_ctx[9*(2*r) +: 9]),
                    .a_parallel   (sret_parallel[2*r]),
                    .b_valid      (sret_valid[2*r+1]),
                    .b_core       (sret_core[4*(2*r+1) +: 4]),
                    .b_data       (sret_data[96*(2*r+1) +: 96]),
                    .b_ctx        (sret_ctx[9*(2*r+1) +: 9]),
                    .b_parallel   (sret_parallel[2*r+1]),
                    .ret_valid    (ret_valid[r]),
                    .ret_core     (ret_core[4*r +: 4]),
                    .ret_data     (ret_data[96*r +: 96]),
                    .ret_slice    (ret_slice[3*r +: 3]),
                    .ret_ctx      (ret_ctx[9*r +: 9]),
                    .ret_parallel (ret_parallel[r])
                );
            end else begin : gen_single
                assign ret_valid[r]        = sret_valid[2*r];
                assign ret_core[4*r +: 4]  = sret_core[4*(2*r) +: 4];
                assign ret_data[96*r +: 96] = sret_data[96*(2*r) +: 96];
                assign ret_slice[3*r +: 3] = 2 * r;
                assign ret_ctx[9*r +: 9]   = sret_ctx[9*(2*r) +: 9];
                assign ret_parallel[r]     = sret_parallel[2*r];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Queue manager
    // ------------------------------------------------------------------------
    evs_queue_manager #(
        .NUM_SLICES (NUM_SLICES)
    ) u_queue (
        .clk         (clk_sched[GROUP_QUEUE]),
        .rst_n       (sched_rst_sync_n),
        .sram_off    (sram_off),
        .enq_valid   (enq_valid),
        .enq_core    (enq_core),
        .enq_event   (enq_event),
        .enq_grant   (enq_grant),
        .can_take    (can_take),
        .port_loaded (port_loaded),
        .dsp_req     (dsp_req),
        .dsp_event   (dsp_event),
        .dsp_take    (dsp_take),
        .cfg_mask    (cfg_mask),
        .cfg_weight  (cfg_weight),
        .depth       (depth),
        .room_limit  (room_limit),
        .room_any    (room_any),
        .depth_fall  (depth_fall)
    );

    // ------------------------------------------------------------------------
    // Dispatch ports, core c on the west edge
    // ------------------------------------------------------------------------
    genvar c;
    generate
        for (c = 0; c < NUM_CORES; c = c + 1) begin : gen_port
            wire [NUM_SLICES-1:0] take_by_slice;
            genvar t;
            for (t = 0; t < NUM_SLICES; t = t + 1) begin : gen_route
                assign rel_req[NUM_CORES*t + c] = rel_pend[c] & (rel_pend_slice[3*c +: 3] == t);
                assign take_by_slice[t]         = rel_take[NUM_CORES*t + c];
            end
            assign rel_taken[c] = |take_by_slice;

            evs_dispatch_port #(
                .CORE    (c),
                .NUM_RET (NUM_RET)
            ) u_port (
                .clk             (clk_sched[c < 8 ? GROUP_PORT_LO : GROUP_PORT_HI]),
                .rst_n           (sched_rst_sync_n),
                .scan_en         (scan_en),
                .ret_valid       (ret_valid),
                .ret_core        (ret_core),
                .ret_data        (ret_data),
                .ret_slice       (ret_slice),
                .ret_ctx         (ret_ctx),
                .ret_parallel    (ret_parallel),
                .disp_valid      (disp_valid[c]),
                .disp_ready      (disp_ready[c]),
                .disp_data       (disp_data[96*c +: 96]),
                .rel_valid       (rel_valid[c]),
                .rel_ready       (rel_ready[c]),
                .can_take        (can_take[c]),
                .loaded          (port_loaded[c]),
                .rel_pend        (rel_pend[c]),
                .rel_slice       (rel_pend_slice[3*c +: 3]),
                .rel_ctx         (rel_pend_ctx[9*c +: 9]),
                .rel_taken       (rel_taken[c]),
                .cnt_disp        (cnt_disp[c]),
                .cnt_rel         (cnt_rel[c]),
                .cnt_rel_discard (cnt_rel_discard[c])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Fabric interface, configuration banks and scheduler registers
    // ------------------------------------------------------------------------
    wire [255:0] cfgf_mask;
    wire [63:0]  cfgf_weight;
    wire         cfg_req;
    wire         cfg_ack;
    wire [5:0]   cnt_addr;
    wire         cnt_req;
    wire [31:0]  cnt_data;
    wire         cnt_ack;
    wire         sched_active;
    wire         bank_wr;
    wire [5:0]   bank_addr;
    wire [31:0]  bank_wdata;
    wire         bank_snap;
    wire [31:0]  bank_rdata_0;
    wire [31:0]  bank_rdata_1;
    wire [31:0]  bank_rdata_2;
    wire [31:0]  bank_rdata_3;

    evs_fabric_if u_fabric (
        .clk           (clk_fabric[GROUP_REGS]),
        .rst_n         (fabric_rst_sync_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .bank_wr       (bank_wr),
        .bank_addr     (bank_addr),
        .bank_wdata    (bank_wdata),
        .bank_snap     (bank_snap),
        .bank_rdata    (bank_rdata_0 | bank_rdata_1 | bank_rdata_2 | bank_rdata_3),
        .cfg_req       (cfg_req),
        .cfg_ack       (cfg_ack),
        .cnt_addr      (cnt_addr),
        .cnt_req       (cnt_req),
        .cnt_data      (cnt_data),
        .cnt_ack       (cnt_ack),
        .sched_active  (sched_active)
    );

    evs_config_bank #(.BANK(0)) u_bank_0 (
        .clk        (clk_fabric[0]),
        .rst_n      (fabric_rst_sync_n),
        .bank_wr    (bank_wr),
        .bank_addr  (bank_addr),
        .bank_wdata (bank_wdata),
        .bank_snap  (bank_snap),
        .bank_rdata (bank_rdata_0),
        .snap_mask  (cfgf_mask[63:0]),
        .snap_weight(cfgf_weight[15:0])
    );

    evs_config_bank #(.BANK(1)) u_bank_1 (
        .clk        (clk_fabric[1]),
        .rst_n      (fabric_rst_sync_n),
        .bank_wr    (bank_wr),
        .bank_addr  (bank_addr),
        .bank_wdata (bank_wdata),
        .bank_snap  (bank_snap),
        .bank_rdata (bank_rdata_1),
        .snap_mask  (cfgf_mask[127:64]),
        .snap_weight(cfgf_weight[31:16])
    );

    evs_config_bank #(.BANK(2)) u_bank_2 (
        .clk        (clk_fabric[2]),
        .rst_n      (fabric_rst_sync_n),
        .bank_wr    (bank_wr),
        .bank_addr  (bank_addr),
        .bank_wdata (bank_wdata),
        .bank_snap  (bank_snap),
        .bank_rdata (bank_rdata_2),
        .snap_mask  (cfgf_mask[191:128]),
        .snap_weight(cfgf_weight[47:32])
    );

    evs_config_bank #(.BANK(3)) u_bank_3 (
        .clk        (clk_fabric[3]),
        .rst_n      (fabric_rst_sync_n),
        .bank_wr    (bank_wr),
        .bank_addr  (bank_addr),
        .bank_wdata (bank_wdata),
        .bank_snap  (bank_snap),
        .bank_rdata (bank_rdata_3),
        .snap_mask  (cfgf_mask[255:192]),
        .snap_weight(cfgf_weight[63:48])
    );

    evs_sched_regs #(
        .NUM_SLICES (NUM_SLICES)
    ) u_regs (
        .clk             (clk_sched[GROUP_REGS]),
        .rst_n           (sched_rst_sync_n),
        .init_done       (init_done),
        .cfgf_mask       (cfgf_mask),
        .cfgf_weight     (cfgf_weight),
        .cfg_req         (cfg_req),
        .cfg_ack         (cfg_ack),
        .cfg_mask        (cfg_mask),
        .cfg_weight      (cfg_weight),
        .cfg_landed      (cfg_landed),
        .cnt_addr        (cnt_addr),
        .cnt_req         (cnt_req),
        .cnt_data        (cnt_data),
        .cnt_ack         (cnt_ack),
        .sched_active    (sched_active),
        .cnt_add_pkt     (cnt_add_pkt),
        .cnt_add_noc     (cnt_add_noc),
        .cnt_add_drop    (cnt_add_drop),
        .cnt_disp        (cnt_disp),
        .cnt_rel         (cnt_rel),
        .cnt_rel_discard (cnt_rel_discard),
        .cnt_slice_op    (cnt_slice_op),
        .cnt_slice_wait  (cnt_slice_wait)
    );

    // ------------------------------------------------------------------------
    // Scan outputs
    // ------------------------------------------------------------------------
    // The chains are stitched in the layout, which drives these ports.
    assign scan_out = 16'd0;

endmodule
