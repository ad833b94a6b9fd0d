// ============================================================================
// gundi_evs_tb.sv   Self-checking top-level testbench of Gundi-EVS
// ============================================================================

`timescale 1ns/1ps

module gundi_evs_tb;

    import evs_ref_pkg::*;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    localparam real FABRIC_PERIOD_NS = 10.0;
    localparam real TEST_PERIOD_NS   = 10.0;
    localparam real DRIVE_NS         = 1.0;
    localparam real RESET_NS         = 2.0;
    localparam longint WATCHDOG_CYCLES = 400000;

    real  sched_period_ns = 7.8125;
    logic sched_clk    = 1'b0;
    logic fabric_clk   = 1'b0;
    logic test_clk     = 1'b0;
    logic sched_rst_n  = 1'b0;
    logic fabric_rst_n = 1'b0;
    logic test_rst_n   = 1'b0;

    // The tester stops the functional clocks low around a shift. A stopped
    // clock skips its rising edges and keeps its phase.
    bit   sched_clock_on  = 1'b1;
    bit   fabric_clock_on = 1'b1;

    // The three clocks start at unrelated phases, since they are asynchronous
    initial begin
        void'($value$plusargs("period_ns=%f", sched_period_ns));
        #0.37;
        forever begin
            #(sched_period_ns / 2.0);
            if (sched_clk || sched_clock_on)
                sched_clk = ~sched_clk;
        end
    end

    initial begin
        #2.91;
        forever begin
            #(FABRIC_PERIOD_NS / 2.0);
            if (fabric_clk || fabric_clock_on)
                fabric_clk = ~fabric_clk;
        end
    end

    initial begin
        #6.13;
        forever #(TEST_PERIOD_NS / 2.0) test_clk = ~test_clk;
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic          add_pkt_valid = 1'b0;
    wire           add_pkt_ready;
    logic [63:0]   add_pkt_word  = '0;
    logic [31:0]   add_pkt_tag   = '0;
    logic [3:0]    add_pkt_group = '0;
    logic [1:0]    add_pkt_type  = '0;
    logic          add_noc_valid = 1'b0;
    wire           add_noc_ready;
    logic [63:0]   add_noc_word  = '0;
    logic [31:0]   add_noc_tag   = '0;
    logic [3:0]    add_noc_group = '0;
    logic [1:0]    add_noc_type  = '0;
    wire  [15:0]   disp_valid;
    logic [15:0]   disp_ready = '0;
    wire  [1535:0] disp_data;
    logic [15:0]   rel_valid  = '0;
    wire  [15:0]   rel_ready;
    logic          ahb_hsel   = 1'b0;
    logic [11:0]   ahb_haddr  = '0;
    logic [1:0]    ahb_htrans = '0;
    logic          ahb_hwrite = 1'b0;
    logic [2:0]    ahb_hsize  = 3'd2;
    logic [2:0]    ahb_hburst = '0;
    logic [3:0]    ahb_hprot  = 4'b0011;
    logic [31:0]   ahb_hwdata = '0;
    wire           ahb_hready;
    wire           ahb_hreadyout;
    wire           ahb_hresp;
    wire  [31:0]   ahb_hrdata;
    logic          test_mode  = 1'b0;
    logic          test_shift = 1'b0;
    logic          scan_en    = 1'b0;
    logic [15:0]   scan_in    = '0;
    wire  [15:0]   scan_out;

    // one slave on the bus
    assign ahb_hready = ahb_hreadyout;

    gundi_evs dut (
        .sched_clk     (sched_clk),
        .sched_rst_n   (sched_rst_n),
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .test_clk      (test_clk),
        .test_rst_n    (test_rst_n),
        .add_pkt_valid (add_pkt_valid),
        .add_pkt_ready (add_pkt_ready),
        .add_pkt_word  (add_pkt_word),
        .add_pkt_tag   (add_pkt_tag),
        .add_pkt_group (add_pkt_group),
        .add_pkt_type  (add_pkt_type),
        .add_noc_valid (add_noc_valid),
        .add_noc_ready (add_noc_ready),
        .add_noc_word  (add_noc_word),
        .add_noc_tag   (add_noc_tag),
        .add_noc_group (add_noc_group),
        .add_noc_type  (add_noc_type),
        .disp_valid    (disp_valid),
        .disp_ready    (disp_ready),
        .disp_data     (disp_data),
        .rel_valid     (rel_valid),
        .rel_ready     (rel_ready),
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
        .test_mode     (test_mode),
        .test_shift    (test_shift),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------
    evs_ref_model model;
    string        test_name = "workload";
    int unsigned  seed      = 1;
    int unsigned  errors    = 0;
    int unsigned  next_id   = 1;

    longint cycle        = 0;
    longint fabric_cycle = 0;
    int     sched_epoch  = 0;
    int     fabric_epoch = 0;
    bit     judge        = 1'b0;
    bit     bench_ready  = 1'b0;

    always @(posedge sched_clk)
        cycle <= cycle + 1;

    always @(posedge fabric_clk)
        fabric_cycle <= fabric_cycle + 1;

    task automatic sched_step(input int n = 1);
        repeat (n) @(posedge sched_clk);
        #(DRIVE_NS);
    endtask

    task automatic fabric_step(input int n = 1);
        repeat (n) @(posedge fabric_clk);
        #(DRIVE_NS);
    endtask

    function automatic void fail(input string message);
        errors++;
        $error("%s", message);
    endfunction

    function automatic int unsigned rand_range(input int unsigned low, input int unsigned high);
        return $urandom_range(high, low);
    endfunction

    function automatic bit chance(input int unsigned percent);
        return $urandom_range(99, 0) < percent;
    endfunction

    // ------------------------------------------------------------------------
    // Event sources
    // ------------------------------------------------------------------------
    typedef struct {
        evs_event_t ev;
        int         owner;
    } add_item_t;

    add_item_t add_queue[2][$];
    int        event_group[int unsigned];
    bit        noc_open[int unsigned];
    int        add_gap_percent[2]  = '{0, 0};
    longint    add_accepted[2]     = '{0, 0};
    longint    add_last_cycle[2]   = '{0, 0};
    bit        add_busy[2]         = '{0, 0};
    int        core_adds_open[NUM_CORES];

    function automatic evs_event_t make_event(input logic [31:0] tag, input int group,
                                              input logic [1:0] kind, input int port);
        evs_event_t ev;
        ev.id        = next_id;
        next_id++;
        ev.tag       = tag;
        ev.word      = word_for(ev.id, tag);
        ev.group     = group[3:0];
        ev.kind      = kind;
        ev.port      = port;
        ev.add_cycle = 0;
        ev.port_seq  = 0;
        return ev;
    endfunction

    task automatic send(input int port, input logic [31:0] tag, input int group,
                        input logic [1:0] kind, input int owner = -1);
        add_item_t item;
        item.ev    = make_event(tag, group, kind, port);
        item.owner = owner;
        event_group[item.ev.id] = group;
        if (port == PORT_NOC)
            noc_open[item.ev.id] = 1;
        add_queue[port].push_back(item);
    endtask

    // A scheduler reset loses the events in the block. Those still queued
    // at the interconnect port are offered again, so they stay counted.
    function automatic void noc_open_clear();
        noc_open.delete();
        foreach (add_queue[PORT_NOC][i])
            noc_open[add_queue[PORT_NOC][i].ev.id] = 1;
    endfunction

    task automatic drive_add(input int port, input bit valid, input evs_event_t ev);
        if (port == PORT_PKT) begin
            add_pkt_valid = valid;
            add_pkt_word  = ev.word;
            add_pkt_tag   = ev.tag;
            add_pkt_group = ev.group;
            add_pkt_type  = ev.kind;
        end else begin
            add_noc_valid = valid;
            add_noc_word  = ev.word;
            add_noc_tag   = ev.tag;
            add_noc_group = ev.group;
            add_noc_type  = ev.kind;
        end
    endtask

    // Add port source: valid stays high with stable data until the transfer
    task automatic add_source(input int port);
        bit        offered;
        bit        sent;
        int        epoch;
        add_item_t item;
        bit        ready;
        offered = 0;
        sent    = 0;
        epoch   = 0;
        forever begin
            sched_step();
            if (sent) begin
                sent = 0;
                if (epoch == sched_epoch) begin
                    model.add(item.ev, cycle - 1);
                    add_accepted[port]++;
                    add_last_cycle[port] = cycle - 1;
                    if (item.owner >= 0)
                        core_adds_open[item.owner]--;
                    void'(add_queue[port].pop_front());
                    offered = 0;
                end
            end
            if (!offered && add_queue[port].size() > 0 && !chance(add_gap_percent[port]))
                offered = 1;
            add_busy[port] = offered || add_queue[port].size() > 0;
            if (offered) begin
                item  = add_queue[port][0];
                ready = (port == PORT_PKT) ? add_pkt_ready : add_noc_ready;
                drive_add(port, 1'b1, item.ev);
                if (ready) begin
                    sent  = 1;
                    epoch = sched_epoch;
                end
            end else begin
                drive_add(port, 1'b0, item.ev);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Core models
    // ------------------------------------------------------------------------
    localparam int CORE_RANDOM = 0;
    localparam int CORE_EAGER  = 1;
    localparam int CORE_STALL  = 2;
    localparam int CORE_ANSWER = 3;

    int          core_mode[NUM_CORES];
    int          core_ready_percent[NUM_CORES];
    int          core_hold_min[NUM_CORES];
    int          core_hold_max[NUM_CORES];
    int          core_add_percent[NUM_CORES];
    int          core_second_percent = 40;
    bit          core_hold_forever[NUM_CORES];
    bit          core_holding[NUM_CORES];
    bit          core_stale_hold[NUM_CORES];
    bit          core_releasing[NUM_CORES];
    logic [95:0] core_data[NUM_CORES];
    longint      core_offer_cycle[NUM_CORES];
    longint      core_take_cycle[NUM_CORES];
    longint      core_release_cycle[NUM_CORES];
    longint      core_rel_busy[NUM_CORES];
    longint      core_rel_busy_max = 0;
    int          core_releases[NUM_CORES];
    bit          core_inject_release[NUM_CORES];
    int unsigned core_offered[NUM_CORES][$];

    // A slice starts on edges of one parity and an event is offered a fixed
    // number of edges after its dispatch starts, so every offer of a slice
    // falls on one parity of the scheduler clock until the next reset.
    bit          parity_on = 1'b0;
    int          offer_parity[MAX_SLICES];
    logic [31:0] add_tag_pool[$];
    int          add_group_of_tag[$];

    // Tags that cores add through the interconnect while they hold an event
    function automatic logic [31:0] core_add_tag();
        if (add_tag_pool.size() == 0)
            return $urandom();
        return add_tag_pool[$urandom_range(add_tag_pool.size() - 1, 0)];
    endfunction

    task automatic core_model(input int c);
        bit          seen;
        bit          take_sent;
        bit          release_sent;
        bit          release_taken;
        int          epoch;
        int          hold_left;
        bit          valid;
        bit          ready;
        bit          rel;
        logic [95:0] data;
        logic [95:0] last_data;
        bit          last_valid;
        bit          valid_before;
        longint      busy_from;
        bit          busy_timing;
        seen         = 0;
        take_sent    = 0;
        release_sent = 0;
        epoch        = 0;
        hold_left    = 0;
        last_valid   = 0;
        last_data    = '0;
        busy_timing  = 0;
        busy_from    = 0;
        forever begin
            sched_step();

            // transfers of the previous cycle
            if (epoch != sched_epoch) begin
                take_sent    = 0;
                release_sent = 0;
                seen         = 0;
                last_valid   = 0;
                busy_timing  = 0;
            end
            if (take_sent) begin
                take_sent           = 0;
                seen                = 0;
                core_holding[c]     = 1;
                core_take_cycle[c]  = cycle - 1;
                model.take(c);
                hold_left = rand_range(core_hold_min[c], core_hold_max[c]);
                if (chance(core_add_percent[c])) begin
                    send(PORT_NOC, core_add_tag(), rand_range(0, 15), TYPE_ATOMIC, c);
                    core_adds_open[c]++;
                    if (chance(core_second_percent)) begin
                        send(PORT_NOC, core_add_tag(), rand_range(0, 15),
                             chance(80) ? TYPE_ATOMIC : TYPE_PARALLEL, c);
                        core_adds_open[c]++;
                    end
                end
            end
            if (release_sent) begin
                release_sent          = 0;
                core_releasing[c]     = 0;
                core_release_cycle[c] = cycle - 1;
                core_releases[c]++;
                model.release_event(c, cycle - 1, release_taken);
                if (release_taken && core_event_atomic(c)) begin
                    busy_timing = 1;
                    busy_from   = cycle;
                end
                core_holding[c]    = 0;
                core_stale_hold[c] = 0;
            end
            epoch = sched_epoch;

            // dispatch port
            valid        = disp_valid[c];
            data         = disp_data[96*c +: 96];
            valid_before = last_valid;
            if (judge && sched_rst_n) begin
                if (last_valid && !valid && seen)
                    fail($sformatf("core %0d: disp_valid fell without a transfer", c));
                if (last_valid && valid && seen && data != last_data)
                    fail($sformatf("core %0d: disp_data changed while offered", c));
                if (valid && !seen) begin
                    seen                = 1;
                    core_offer_cycle[c] = cycle;
                    if (core_holding[c] && !core_stale_hold[c])
                        fail($sformatf("core %0d: event offered while the core holds one", c));
                    model.offer(c, data, cycle);
                    core_offered[c].push_back(word_id(data[63:0]));
                    check_offer_parity(data[95:64], c);
                end
            end
            last_valid = valid;
            last_data  = data;

            // release busy time
            if (busy_timing && rel_ready[c]) begin
                busy_timing = 0;
                core_rel_busy[c] = cycle - busy_from;
                if (cycle - busy_from > core_rel_busy_max)
                    core_rel_busy_max = cycle - busy_from;
            end

            // ready
            case (core_mode[c])
                CORE_EAGER:  ready = !core_stale_hold[c];
                CORE_ANSWER: ready = valid_before && !core_stale_hold[c];
                CORE_STALL:  ready = 0;
                default:     ready = !core_holding[c] && chance(core_ready_percent[c]);
            endcase
            disp_ready[c] = ready;
            if (valid && ready && judge && sched_rst_n && !core_holding[c]) begin
                take_sent    = 1;
                core_data[c] = data;
            end

            // release
            rel = 0;
            if (core_inject_release[c]) begin
                rel = 1;
            end else if (core_holding[c] && !core_hold_forever[c]) begin
                if (hold_left > 0)
                    hold_left--;
                else if (core_adds_open[c] == 0)
                    rel = 1;
            end
            rel_valid[c] = rel;
            if (rel && rel_ready[c] && sched_rst_n) begin
                release_sent      = 1;
                release_taken     = core_holding[c] && !core_stale_hold[c];
                core_releasing[c] = 1;
                if (core_inject_release[c])
                    core_inject_release[c] = 0;
            end
        end
    endtask

    function automatic void check_offer_parity(input logic [31:0] tag, input int c);
        int slice;
        if (!parity_on)
            return;
        slice = tag_slice(tag);
        if (offer_parity[slice] < 0)
            offer_parity[slice] = int'(cycle % 2);
        else if (offer_parity[slice] != int'(cycle % 2))
            fail($sformatf("slice %0d event offered to core %0d on the other clock parity", slice, c));
    endfunction

    function automatic bit core_event_atomic(input int c);
        return model.core_event[c].kind == TYPE_ATOMIC;
    endfunction

    task automatic cores_set(input int mode, input int ready_percent, input int hold_min,
                             input int hold_max, input int add_percent);
        for (int c = 0; c < NUM_CORES; c++) begin
            core_mode[c]          = mode;
            core_ready_percent[c] = ready_percent;
            core_hold_min[c]      = hold_min;
            core_hold_max[c]      = hold_max;
            core_add_percent[c]   = add_percent;
            core_hold_forever[c]  = 0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Port state checks in reset and initialization
    // ------------------------------------------------------------------------
    bit     sched_in_init   = 1'b1;
    longint sched_high_edge = 0;
    longint init_measured   = -1;
    bit     init_checked    = 1'b0;
    bit     init_release_seen = 1'b0;

    // With test_mode at 1 the reset pins bypass their synchronizers
    int     bypass_edges    = 0;

    initial begin : sched_port_monitor
        bit was_low;
        was_low = 1;
        forever begin
            sched_step();
            if (!judge)
                continue;
            if (!sched_rst_n) begin
                was_low       = 1;
                sched_in_init = 1;
                if (add_pkt_ready || add_noc_ready || rel_ready != 0 || disp_valid != 0)
                    fail("ready or valid asserted while sched_rst_n is low");
                if (disp_data != '0)
                    fail("disp_data not 0 while sched_rst_n is low");
            end else begin
                if (was_low) begin
                    was_low         = 0;
                    sched_high_edge = cycle;
                end
                if (sched_in_init) begin
                    if (!init_release_seen && rel_ready != 0) begin
                        init_release_seen = 1;
                        if (rel_ready != 16'hffff || cycle - sched_high_edge + 1 != L_RELEASE_READY - bypass_edges)
                            fail($sformatf("rel_ready %h rose at edge %0d after the reset, specified %0d",
                                           rel_ready, cycle - sched_high_edge + 1, L_RELEASE_READY - bypass_edges));
                    end
                    if (add_pkt_ready || add_noc_ready) begin
                        sched_in_init     = 0;
                        init_release_seen = 0;
                        init_measured     = cycle - sched_high_edge + 1;
                        if (!(add_pkt_ready && add_noc_ready))
                            fail("add ports did not leave initialization together");
                        if (init_measured != L_INIT - bypass_edges)
                            fail($sformatf("add ports ready at edge %0d after the reset, specified %0d",
                                           init_measured, L_INIT - bypass_edges));
                        init_checked = 1;
                    end
                    if (disp_valid != 0)
                        fail("disp_valid during initialization");
                    if (cycle - sched_high_edge + 1 > L_INIT + 4) begin
                        sched_in_init = 0;
                        fail("add ports did not become ready after the reset");
                    end
                end
            end
        end
    end

    initial begin : fabric_port_monitor
        forever begin
            fabric_step();
            if (judge && !fabric_rst_n) begin
                if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 0)
                    fail("AHB outputs not idle while fabric_rst_n is low");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    int stale_at_reset = 0;

    task automatic sched_reset_assert();
        @(posedge sched_clk);
        #(RESET_NS);
        sched_rst_n = 1'b0;
        judge       = 1;
        sched_epoch++;
        foreach (offer_parity[i])
            offer_parity[i] = -1;
        model.sched_reset(cycle);
        noc_open_clear();
        stale_at_reset = 0;
        for (int c = 0; c < NUM_CORES; c++)
            if (core_holding[c]) begin
                core_stale_hold[c] = 1;
                model.mark_stale(c);
                stale_at_reset++;
            end
    endtask

    task automatic sched_reset_release();
        @(posedge sched_clk);
        #(RESET_NS);
        sched_rst_n = 1'b1;
    endtask

    task automatic sched_reset_pulse(input int cycles = SCHED_RESET_CYCLES);
        sched_reset_assert();
        repeat (cycles - 1) @(posedge sched_clk);
        sched_reset_release();
    endtask

    task automatic fabric_reset_assert();
        @(posedge fabric_clk);
        #(RESET_NS);
        fabric_rst_n = 1'b0;
        fabric_epoch++;
        model.fabric_reset(cycle);
    endtask

    longint fabric_rise_edge = 0;

    task automatic fabric_reset_release();
        @(posedge fabric_clk);
        #(RESET_NS);
        fabric_rst_n     = 1'b1;
        fabric_rise_edge = fabric_cycle;
    endtask

    task automatic fabric_reset_hold();
        fork
            repeat (SCHED_RESET_CYCLES + 1) @(posedge sched_clk);
            repeat (FABRIC_RESET_CYCLES - 1) @(posedge fabric_clk);
        join
    endtask

    // The fabric reset also needs four scheduler cycles
    task automatic fabric_reset_pulse(input int cycles = FABRIC_RESET_CYCLES);
        fabric_reset_assert();
        fork
            repeat (cycles - 1) @(posedge fabric_clk);
            repeat (SCHED_RESET_CYCLES + 1) @(posedge sched_clk);
        join
        fabric_reset_release();
    endtask

    task automatic test_reset_pulse(input int cycles = TEST_RESET_CYCLES);
        @(posedge test_clk);
        #(RESET_NS);
        test_rst_n = 1'b0;
        repeat (cycles) @(posedge test_clk);
        #(RESET_NS);
        test_rst_n = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // AHB-Lite master
    // ------------------------------------------------------------------------
    localparam logic [1:0] HTRANS_IDLE   = 2'd0;
    localparam logic [1:0] HTRANS_BUSY   = 2'd1;
    localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
    localparam logic [1:0] HTRANS_SEQ    = 2'd3;

    typedef struct {
        logic [1:0]  trans;
        bit          write;
        logic [11:0] addr;
        logic [31:0] wdata;
        logic [2:0]  size;
        logic [31:0] rdata;
        bit          error;
        int          waits;
        longint      sched_cycle;
        longint      addr_edge;
        longint      done_fabric;
    } ahb_item_t;

    semaphore ahb_lock;
    bit       ahb_aborted;

    // Runs the items back to back, each address phase right after the last
    task automatic ahb_run(ref ahb_item_t items[$]);
        int  address_index;
        int  data_index;
        int  epoch;
        bit  ready;
        int  guard;
        ahb_lock.get();
        address_index = 0;
        data_index    = -1;
        epoch         = fabric_epoch;
        ahb_aborted   = 0;
        guard         = 0;
        forever begin
            fabric_step();
            if (epoch != fabric_epoch) begin
                ahb_aborted = 1;
                ahb_hsel   = 1'b0;
                ahb_htrans = HTRANS_IDLE;
                break;
            end

            // drive this cycle
            if (address_index < items.size()) begin
                ahb_hsel   = 1'b1;
                ahb_htrans = items[address_index].trans;
                ahb_hwrite = items[address_index].write;
                ahb_haddr  = items[address_index].addr;
                ahb_hsize  = items[address_index].size;
                ahb_hburst = 3'd0;
            end else begin
                ahb_hsel   = 1'b0;
                ahb_htrans = HTRANS_IDLE;
                ahb_hwrite = 1'b0;
            end
            if (data_index >= 0)
                ahb_hwdata = items[data_index].wdata;

            // response of this cycle
            ready = ahb_hreadyout;
            if (data_index < 0 && (!ready || ahb_hresp))
                fail("AHB: wait state or ERROR with no data phase pending");
            if (data_index >= 0) begin
                if (ahb_hresp)
                    items[data_index].error = 1;
                if (!ready)
                    items[data_index].waits++;
                else if (items[data_index].error && items[data_index].waits == 0)
                    fail("AHB: ERROR response without its first cycle");
            end
            if (ready) begin
                if (data_index >= 0) begin
                    items[data_index].rdata       = ahb_hrdata;
                    items[data_index].done_fabric = fabric_cycle;
                end
                data_index = -1;
                if (address_index < items.size()) begin
                    items[address_index].sched_cycle = cycle;
                    items[address_index].addr_edge   = fabric_cycle + 1;
                    if (items[address_index].trans inside {HTRANS_NONSEQ, HTRANS_SEQ})
                        data_index = address_index;
                    address_index++;
                end
            end
            if (address_index >= items.size() && data_index < 0)
                break;
            guard++;
            if (guard > 400) begin
                fail("AHB: transfer did not complete (bus hang)");
                break;
            end
        end
        ahb_hsel   = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_lock.put();
    endtask

    function automatic ahb_item_t ahb_item(input bit write, input logic [11:0] addr,
                                           input logic [31:0] wdata = 0,
                                           input logic [1:0] trans = HTRANS_NONSEQ,
                                           input logic [2:0] size = 3'd2);
        ahb_item_t item;
        item.trans       = trans;
        item.write       = write;
        item.addr        = addr;
        item.wdata       = wdata;
        item.size        = size;
        item.rdata       = 0;
        item.error       = 0;
        item.waits       = 0;
        item.sched_cycle = 0;
        item.addr_edge   = 0;
        item.done_fabric = 0;
        return item;
    endfunction

    task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data,
                            output int waits);
        ahb_item_t items[$];
        items.push_back(ahb_item(0, addr));
        ahb_run(items);
        data  = items[0].rdata;
        waits = items[0].waits;
        if (items[0].error)
            fail($sformatf("AHB: read of %h got ERROR", addr));
    endtask

    task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
        ahb_item_t items[$];
        items.push_back(ahb_item(1, addr, data));
        ahb_run(items);
        if (items[0].error)
            fail($sformatf("AHB: write of %h got ERROR", addr));
        if (items[0].waits != 0)
            fail($sformatf("AHB: write of %h took %0d wait states", addr, items[0].waits));
    endtask

    task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected,
                               input string name);
        logic [31:0] data;
        int          waits;
        ahb_read(addr, data, waits);
        if (data !== expected)
            fail($sformatf("%s read %h, expected %h", name, data, expected));
    endtask

    bit status_waits_reported = 0;

    task automatic read_status(output logic [31:0] status);
        int waits;
        ahb_read(REG_STATUS, status, waits);
        if (waits != W_READ && !status_waits_reported) begin
            status_waits_reported = 1;
            fail($sformatf("STATUS read took %0d wait states, specified %0d", waits, W_READ));
        end
    endtask

    task automatic wait_active_settled(input int limit = 4000);
        logic [31:0] status;
        int          n;
        n = 0;
        do begin
            read_status(status);
            n++;
            if (n > limit) begin
                fail("STATUS never showed ACTIVE with no copy pending");
                return;
            end
        end while (!status[STATUS_ACTIVE] || status[STATUS_COPY]);
        model.config_settled(cycle);
    endtask

    task automatic set_mask(input int group, input logic [15:0] mask);
        model.mask_written(group, mask, cycle);
        ahb_write(REG_GROUP_MASK + 12'(4 * group), {16'h0, mask});
    endtask

    task automatic set_weight(input int group, input logic [3:0] weight);
        model.weight_written(group, weight);
        ahb_write(REG_GROUP_WEIGHT + 12'(4 * group), {28'h0, weight});
    endtask

    // Releases the fabric reset with reads of ID back to back from the first
    // edge on. Those sampled before L_FABRIC_EXIT are not performed.
    task automatic fabric_exit_check(input bit with_write);
        ahb_item_t  items[$];
        int         n;
        logic [3:0] expected_weight;
        if (with_write)
            items.push_back(ahb_item(1, REG_GROUP_WEIGHT + 12'd60, 32'h2));
        for (int i = 0; i < L_FABRIC_EXIT + 2; i++)
            items.push_back(ahb_item(0, REG_ID));
        items.push_back(ahb_item(0, REG_GROUP_WEIGHT + 12'd60));
        fork
            fabric_reset_release();
            ahb_run(items);
        join
        expected_weight = WEIGHT_RESET;
        if (with_write && int'(items[0].addr_edge - fabric_rise_edge) >= L_FABRIC_EXIT) begin
            expected_weight = 4'd2;
            model.weight_written(15, 4'd2);
        end
        foreach (items[i]) begin
            n = int'(items[i].addr_edge - fabric_rise_edge);
            if (n < L_FABRIC_EXIT) begin
                if (items[i].rdata != 0 || items[i].waits != 0 || items[i].error)
                    fail($sformatf("transfer at edge %0d after the fabric reset was performed (data %h, %0d waits)",
                                   n, items[i].rdata, items[i].waits));
            end else if (!items[i].write) begin
                if (items[i].addr == REG_ID && items[i].rdata != ID_VALUE)
                    fail($sformatf("ID read at edge %0d after the fabric reset returned %h", n, items[i].rdata));
                if (items[i].addr != REG_ID && items[i].rdata != {28'h0, expected_weight})
                    fail($sformatf("write in the first cycle after the fabric reset took effect (%h)",
                                   items[i].rdata));
            end
        end
        if (int'(items[0].addr_edge - fabric_rise_edge) != 1)
            fail($sformatf("first transfer after the fabric reset at edge %0d, not 1",
                           items[0].addr_edge - fabric_rise_edge));
    endtask

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    task automatic read_counter(input logic [11:0] addr, output logic [31:0] data);
        int waits;
        ahb_read(addr, data, waits);
        if (waits > W_COUNTER)
            fail($sformatf("counter %h read took %0d wait states, at most %0d specified",
                           addr, waits, W_COUNTER));
    endtask

    task automatic check_counter(input logic [11:0] addr, input longint unsigned expected,
                                 input string name);
        logic [31:0] data;
        read_counter(addr, data);
        if (data != expected[31:0])
            fail($sformatf("%s read %0d, expected %0d", name, data, expected));
    endtask

    // Every counter against the model, with no event in flight
    task automatic check_counters();
        logic [31:0] data;
        logic [31:0] wait_count;
        longint      ops;
        check_counter(REG_ADD_PKT_COUNT, model.count_add_pkt, "ADD_PKT_COUNT");
        check_counter(REG_ADD_NOC_COUNT, model.count_add_noc, "ADD_NOC_COUNT");
        check_counter(REG_ADD_DROP_COUNT, model.count_add_drop, "ADD_DROP_COUNT");
        check_counter(REG_RELEASE_COUNT, model.count_release, "RELEASE_COUNT");
        check_counter(REG_RELEASE_DISCARD_COUNT, model.count_discard, "RELEASE_DISCARD_COUNT");
        for (int c = 0; c < NUM_CORES; c++)
            check_counter(REG_DISPATCH_COUNT + 12'(4 * c), model.count_dispatch[c],
                          $sformatf("DISPATCH_COUNT[%0d]", c));
        read_counter(REG_WAIT_COUNT, wait_count);
        for (int s = 0; s < MAX_SLICES; s++) begin
            read_counter(REG_SLICE_OP_COUNT + 12'(4 * s), data);
            if (s >= num_slices) begin
                if (data != 0)
                    fail($sformatf("SLICE_OP_COUNT[%0d] of a missing slice read %0d", s, data));
            end else begin
                ops = model.slice_op_floor(s);
                if (data < ops || (wait_count == 0 && data != ops))
                    fail($sformatf("SLICE_OP_COUNT[%0d] read %0d, expected %0d plus retries (WAIT_COUNT %0d)",
                                   s, data, ops, wait_count));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Waiting for the block to empty
    // ------------------------------------------------------------------------
    function automatic bit cores_idle();
        for (int c = 0; c < NUM_CORES; c++)
            if (core_holding[c] || core_releasing[c] || disp_valid[c])
                return 0;
        return 1;
    endfunction

    task automatic drain(input int limit = 20000);
        int n;
        n = 0;
        while (add_busy[0] || add_busy[1] || add_queue[0].size() || add_queue[1].size()
               || model.outstanding() || !cores_idle() || model.busy_cores()) begin
            sched_step();
            n++;
            if (n > limit) begin
                fail($sformatf("block did not drain: %0d events outstanding, %0d and %0d waiting at the ports",
                               model.outstanding(), add_queue[0].size(), add_queue[1].size()));
                model.report_pending(8);
                for (int c = 0; c < NUM_CORES; c++)
                    if (core_holding[c] || disp_valid[c])
                        $display("  core %0d holding %0d offered %0d", c, core_holding[c], disp_valid[c]);
                return;
            end
        end
        sched_step(8);
    endtask

    // ------------------------------------------------------------------------
    // Start of a test
    // ------------------------------------------------------------------------
    task automatic wait_init();
        int n;
        n = 0;
        while (!(add_pkt_ready && add_noc_ready)) begin
            sched_step();
            n++;
            if (n > 4 * L_INIT) begin
                fail("add ports never became ready after reset");
                return;
            end
        end
    endtask

    task automatic bench_start(input bit random_start);
        if (random_start) begin
            // clocks run from the random state, then every reset at its minimum length
            sched_rst_n  = 1'b1;
            fabric_rst_n = 1'b1;
            test_rst_n   = 1'b1;
            sched_step(20);
            fork
                sched_reset_pulse();
                fabric_reset_pulse();
                test_reset_pulse();
            join
        end else begin
            judge = 1;
            model.sched_reset(0);
            fork
                begin
                    sched_step(SCHED_RESET_CYCLES + 2);
                    sched_reset_release();
                end
                begin
                    fabric_step(FABRIC_RESET_CYCLES + 2);
                    fabric_reset_release();
                end
                begin
                    repeat (TEST_RESET_CYCLES + 2) @(posedge test_clk);
                    #(RESET_NS);
                    test_rst_n = 1'b1;
                end
            join
        end
        wait_init();
        wait_active_settled();
        detect_slices();
        foreach (offer_parity[i])
            offer_parity[i] = -1;
        parity_on = 1;
    endtask

    // One parallel event each with selector 2, 3 and 4 shows which slices
    // exist. A scheduler reset then clears the counters it leaves.
    task automatic detect_slices();
        logic [31:0] data;
        int          found;
        for (int selector = 2; selector <= 4; selector++)
            send(PORT_PKT, tag_with_selector(selector, 16'(selector * 4099)), 0, TYPE_PARALLEL);
        drain();
        found = 2;
        for (int s = 2; s <= 4; s++) begin
            read_counter(REG_SLICE_OP_COUNT + 12'(4 * s), data);
            if (data != 0)
                found = s + 1;
        end
        num_slices = found;
        $display("design has %0d slices", num_slices);
        sched_reset_pulse();
        sched_step(2);
        wait_init();
        wait_active_settled();
    endtask

    // ------------------------------------------------------------------------
    // Traffic generator
    // ------------------------------------------------------------------------
    bit traffic_on          = 0;
    bit traffic_noc         = 0;
    int traffic_depth       = 4;
    int traffic_parallel    = 13;
    int traffic_reserved    = 2;
    int traffic_group_low   = 0;
    int traffic_group_high  = 15;
    int traffic_side_group  = -1;
    int traffic_side_pct    = 0;
    bit traffic_even        = 0;

    task automatic make_flow_pool(input int flows);
        add_tag_pool.delete();
        add_group_of_tag.delete();
        for (int i = 0; i < flows; i++) begin
            add_tag_pool.push_back($urandom());
            add_group_of_tag.push_back(rand_range(traffic_group_low, traffic_group_high));
        end
    endtask

    // A selector at or above the largest multiple of the slice count is drawn
    // again, because the remainder would otherwise favour the low slices.
    function automatic logic [31:0] even_tag();
        logic [31:0] tag;
        logic [15:0] h;
        logic [7:0]  sel;
        do begin
            tag = $urandom();
            h   = tag_fold(tag);
            sel = h[15:8] ^ {h[0], h[7:1]};
        end while (int'(sel) >= 256 - 256 % num_slices);
        return tag;
    endfunction

    function automatic logic [31:0] traffic_tag();
        return traffic_even ? even_tag() : $urandom();
    endfunction

    // Flow pool with the same number of flow contexts in every slice
    task automatic make_even_flow_pool(input int flows);
        int          per_slice;
        int          slice;
        int          pooled[MAX_SLICES];
        bit          used[int];
        logic [31:0] tag;
        add_tag_pool.delete();
        add_group_of_tag.delete();
        per_slice = flows / num_slices;
        if (per_slice < 1 || per_slice > SLICE_EVENTS) begin
            fail($sformatf("a pool of %0d flows does not fit %0d slices", flows, num_slices));
            per_slice = 1;
        end
        foreach (pooled[s])
            pooled[s] = 0;
        while (add_tag_pool.size() < per_slice * num_slices) begin
            tag   = even_tag();
            slice = tag_slice(tag);
            if (pooled[slice] == per_slice || used.exists(flow_key(tag)))
                continue;
            used[flow_key(tag)] = 1;
            pooled[slice]++;
            add_tag_pool.push_back(tag);
            add_group_of_tag.push_back(rand_range(traffic_group_low, traffic_group_high));
        end
    endtask

    // Both ports draw an event kind alike, with atomic tags from the flow pool
    task automatic traffic_pick(output logic [31:0] tag, output int group, output logic [1:0] kind);
        int pick;
        pick  = $urandom_range(99, 0);
        tag   = add_tag_pool[$urandom_range(add_tag_pool.size() - 1, 0)];
        group = rand_range(traffic_group_low, traffic_group_high);
        kind  = TYPE_ATOMIC;
        if (pick < traffic_reserved) begin
            kind = chance(50) ? 2'd2 : 2'd3;
        end else if (pick < traffic_reserved + traffic_parallel) begin
            kind = TYPE_PARALLEL;
            tag  = traffic_tag();
        end
    endtask

    initial begin : traffic_generator
        int          group;
        logic [1:0]  kind;
        logic [31:0] tag;
        wait (bench_ready);
        forever begin
            sched_step();
            if (!traffic_on)
                continue;
            while (add_queue[PORT_PKT].size() < traffic_depth) begin
                traffic_pick(tag, group, kind);
                if (traffic_side_group >= 0 && chance(traffic_side_pct)) begin
                    group = traffic_side_group;
                    kind  = TYPE_PARALLEL;
                    tag   = traffic_tag();
                end
                send(PORT_PKT, tag, group, kind);
            end

            // The interconnect port pauses while 32 of its events are
            // undispatched (rule C4).
            while (traffic_noc && add_queue[PORT_NOC].size() < traffic_depth
                   && noc_open.num() < RESERVED_ENTRIES) begin
                traffic_pick(tag, group, kind);
                send(PORT_NOC, tag, group, kind);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slice throughput over a window
    // ------------------------------------------------------------------------
    task automatic read_slice_ops(output longint ops[MAX_SLICES], output longint at[MAX_SLICES]);
        ahb_item_t items[$];
        for (int s = 0; s < num_slices; s++)
            items.push_back(ahb_item(0, REG_SLICE_OP_COUNT + 12'(4 * s)));
        ahb_run(items);
        for (int s = 0; s < num_slices; s++) begin
            ops[s] = items[s].rdata;
            at[s]  = items[s].sched_cycle;
            if (items[s].waits > W_COUNTER)
                fail($sformatf("SLICE_OP_COUNT read took %0d wait states", items[s].waits));
        end
    endtask

    bit     measuring = 0;
    longint port_offered[2];
    longint port_taken[2];
    longint noc_paused;

    always @(posedge sched_clk)
        if (measuring) begin
            port_offered[PORT_PKT] += add_pkt_valid;
            port_offered[PORT_NOC] += add_noc_valid;
            port_taken[PORT_PKT]   += add_pkt_valid & add_pkt_ready;
            port_taken[PORT_NOC]   += add_noc_valid & add_noc_ready;
        end

    // An interconnect event counts for rule C4 from its queueing to its
    // dispatch transfer, or to its add transfer if it is of a reserved type
    // and discarded. A pause is sampled before the transfers of its edge.
    always @(posedge sched_clk) begin
        if (measuring && !add_noc_valid && noc_open.num() >= RESERVED_ENTRIES)
            noc_paused++;
        if (add_noc_valid && add_noc_ready && add_noc_type[1])
            noc_open.delete(word_id(add_noc_word));
        for (int c = 0; c < NUM_CORES; c++)
            if (disp_valid[c] && disp_ready[c])
                noc_open.delete(word_id(disp_data[96*c +: 64]));
    end

    // The interconnect port may pause for rule C4 where the test allows it
    task automatic measure_slices(input int window, output real worst, output real overall,
                                  output real paused, input bit noc_may_pause = 0);
        longint idle_cycles;
        longint cycles_sum;
        longint ops_sum;
        longint events_start;
        longint ops_start[MAX_SLICES];
        longint at_start[MAX_SLICES];
        longint ops_end[MAX_SLICES];
        longint at_end[MAX_SLICES];
        real    ratio;
        read_slice_ops(ops_start, at_start);
        idle_cycles = 0;
        events_start = model.dispatched_total;
        port_offered = '{0, 0};
        port_taken   = '{0, 0};
        noc_paused   = 0;
        measuring    = 1;
        for (int i = 0; i < window; i++) begin
            sched_step();
            for (int c = 0; c < NUM_CORES; c++)
                if (!core_holding[c] && !disp_valid[c])
                    idle_cycles++;
        end
        measuring = 0;
        read_slice_ops(ops_end, at_end);
        $display("window: %0d events offered, cores idle %0.1f%% of the time, %0d events in the block",
                 model.dispatched_total - events_start, 100.0 * idle_cycles / (window * NUM_CORES),
                 model.outstanding());
        $display("add ports: valid in %0.1f%% and %0.1f%% of cycles, %0.3f and %0.3f transfers a cycle",
                 100.0 * port_offered[PORT_PKT] / window, 100.0 * port_offered[PORT_NOC] / window,
                 real'(port_taken[PORT_PKT]) / window, real'(port_taken[PORT_NOC]) / window);
        paused = 100.0 * noc_paused / window;
        $display("interconnect port paused by rule C4 in %0.1f%% of cycles", paused);
        if (port_offered[PORT_PKT] != window || (!noc_may_pause && port_offered[PORT_NOC] != window))
            fail("an add port was idle in the window, so the slices were not under sustained load");
        worst      = 0.0;
        overall    = 0.0;
        cycles_sum = 0;
        ops_sum    = 0;
        for (int s = 0; s < num_slices; s++) begin
            if (ops_end[s] <= ops_start[s]) begin
                fail($sformatf("slice %0d issued no operation in the window", s));
                worst = 99.0;
                continue;
            end
            ratio = real'(at_end[s] - at_start[s]) / real'(ops_end[s] - ops_start[s]);
            $display("slice %0d: %0d operations in %0d cycles, %0.3f cycles per operation",
                     s, ops_end[s] - ops_start[s], at_end[s] - at_start[s], ratio);
            if (ratio > worst)
                worst = ratio;
            cycles_sum += at_end[s] - at_start[s];
            ops_sum    += ops_end[s] - ops_start[s];
        end
        if (ops_sum > 0)
            overall = real'(cycles_sum) / real'(ops_sum);
    endtask

    function automatic void noc_open_check();
        if (noc_open.num() != 0)
            fail($sformatf("%0d interconnect events still counted for rule C4 after the drain", noc_open.num()));
    endfunction

    function automatic void print_figures(input string prefix, input real worst, input real overall,
                                          input real paused);
        $display("FIGURE %sslice_cycles_per_op %0.2f", prefix, worst);
        $display("FIGURE %sall_slices_cycles_per_op %0.2f", prefix, overall);
        $display("FIGURE %snoc_paused_percent %0.1f", prefix, paused);
    endfunction

    // ------------------------------------------------------------------------
    // Test: workload
    // ------------------------------------------------------------------------
    // The optional plusargs vary the load for experiments.
    task automatic test_workload(input bit weight_zero_group);
        int  ready_pct;
        int  hold_max;
        int  add_pct;
        int  second_pct;
        int  warm;
        int  flows;
        int  window;
        real worst;
        real overall;
        real paused;
        logic [31:0] waits;
        for (int g = 8; g < 12; g++)
            set_mask(g, 16'h00ff);
        for (int g = 12; g < 16; g++)
            set_mask(g, 16'hff00);
        for (int g = 0; g < 16; g += 3)
            set_weight(g, 4'(7 + g / 2));
        if (weight_zero_group) begin
            set_mask(1, 16'h0003);
            set_weight(1, 4'd0);
            traffic_side_group = 1;
            traffic_side_pct   = 8;
        end
        wait_active_settled();
        ready_pct   = 90;
        hold_max    = 3;
        add_pct     = 0;
        second_pct  = 35;
        warm        = 1500;
        flows       = 384;
        window      = 32000;
        traffic_noc = 1;
        void'($value$plusargs("ready=%d", ready_pct));
        void'($value$plusargs("hold_max=%d", hold_max));
        void'($value$plusargs("add_pct=%d", add_pct));
        void'($value$plusargs("second=%d", second_pct));
        void'($value$plusargs("warm=%d", warm));
        void'($value$plusargs("flows=%d", flows));
        void'($value$plusargs("window=%d", window));
        void'($value$plusargs("parallel=%d", traffic_parallel));
        void'($value$plusargs("noc=%d", traffic_noc));
        cores_set(CORE_RANDOM, ready_pct, 0, hold_max, add_pct);
        core_second_percent = second_pct;
        traffic_even = 1;
        make_even_flow_pool(flows);
        traffic_on = 1;
        sched_step(warm);
        measure_slices(window, worst, overall, paused, 1);
        if (weight_zero_group) begin
            $display("slice cycles per operation with group 1 on two cores at weight 0: %0.2f", worst);
            print_figures("weight0_", worst, overall, paused);
            read_counter(REG_WAIT_COUNT, waits);
            if (waits == 0)
                fail("group 1 never waited, so the case was not reached");
            $display("handles waited: %0d", waits);
        end else begin
            print_figures("", worst, overall, paused);
        end
        traffic_on   = 0;
        traffic_noc  = 0;
        traffic_even = 0;
        for (int c = 0; c < NUM_CORES; c++)
            core_add_percent[c] = 0;
        drain(30000);
        check_counters();
        noc_open_check();
        $display("events dispatched: %0d", model.dispatched_total);

        // The bound is checked last, because the simulator stops at the
        // first failure and the drain must be checked as well.
        if (weight_zero_group && $rtoi(worst * 100.0 + 0.5) > 200)
            fail($sformatf("slice cycles per operation %0.3f over 2.00 with a group at weight 0", worst));
    endtask

    // ------------------------------------------------------------------------
    // Test: latency
    // ------------------------------------------------------------------------
    function automatic int fresh_context(input int trial);
        return (trial * 37 + 11) % SLICE_EVENTS;
    endfunction

    task automatic wait_offer(input int unsigned id, output int core, output longint at,
                              input int limit = 2000);
        int n;
        n    = 0;
        core = -1;
        at   = 0;
        while (core < 0) begin
            sched_step();
            for (int c = 0; c < NUM_CORES; c++)
                if (disp_valid[c] && word_id(disp_data[96*c +: 64]) == id) begin
                    core = c;
                    at   = cycle;
                end
            n++;
            if (n > limit) begin
                fail($sformatf("event %0d never offered", id));
                return;
            end
        end
    endtask

    task automatic wait_released(input int core, input int limit = 2000);
        int n;
        n = 0;
        while (core_holding[core] || core_releasing[core] || disp_valid[core]) begin
            sched_step();
            n++;
            if (n > limit) begin
                fail($sformatf("core %0d never released", core));
                return;
            end
        end
    endtask

    task automatic test_latency();
        int          release_dispatch_max;
        int          release_dispatch_min;
        int          add_dispatch_max;
        int          add_dispatch_min;
        int          core_first;
        int          core_second;
        longint      offer_first;
        longint      offer_second;
        logic [31:0] tag;
        int unsigned first_id;
        int          measured;
        release_dispatch_max = 0;
        release_dispatch_min = 1000;
        add_dispatch_max     = 0;
        add_dispatch_min     = 1000;
        cores_set(CORE_EAGER, 100, 0, 9, 0);

        // release to next dispatch of the flow, uncontended
        for (int trial = 0; trial < 40; trial++) begin
            tag = tag_for(trial % num_slices, fresh_context(trial), trial, 16'(trial * 977));
            first_id = next_id;
            for (int c = 0; c < NUM_CORES; c++) begin
                core_hold_min[c] = trial % 10;
                core_hold_max[c] = trial % 10;
            end
            send(PORT_PKT, tag, trial % NUM_GROUPS, TYPE_ATOMIC);
            send(PORT_PKT, tag, (trial + 5) % NUM_GROUPS, TYPE_ATOMIC);
            wait_offer(first_id, core_first, offer_first);
            wait_offer(first_id + 1, core_second, offer_second);
            measured = int'(offer_second - (core_release_cycle[core_first] + 1));
            if (measured > release_dispatch_max)
                release_dispatch_max = measured;
            if (measured < release_dispatch_min)
                release_dispatch_min = measured;
            wait_released(core_second);
            sched_step(12);
        end

        // add to dispatch of a parallel event on an idle core
        for (int trial = 0; trial < 16; trial++) begin
            first_id = next_id;
            send(PORT_PKT, $urandom(), trial, TYPE_PARALLEL);
            wait_offer(first_id, core_first, offer_first);
            measured = int'(offer_first - (add_last_cycle[PORT_PKT] + 1));
            if (measured > add_dispatch_max)
                add_dispatch_max = measured;
            if (measured < add_dispatch_min)
                add_dispatch_min = measured;
            wait_released(core_first);
            sched_step(6);
        end
        $display("release to dispatch %0d to %0d cycles, add to dispatch %0d to %0d, release busy at most %0d",
                 release_dispatch_min, release_dispatch_max, add_dispatch_min, add_dispatch_max,
                 core_rel_busy_max);
        if (release_dispatch_max > L_RELEASE_DISPATCH || release_dispatch_min < L_RELEASE_DISPATCH - 1)
            fail($sformatf("release to dispatch %0d to %0d cycles, specified %0d or one less",
                           release_dispatch_min, release_dispatch_max, L_RELEASE_DISPATCH));
        if (add_dispatch_max > L_ADD_DISPATCH || add_dispatch_min < L_ADD_DISPATCH - 1)
            fail($sformatf("add to dispatch %0d to %0d cycles, specified %0d or one less",
                           add_dispatch_min, add_dispatch_max, L_ADD_DISPATCH));
        if (release_dispatch_max - L_QUEUE_DISPATCH > L_RELEASE_QUEUE)
            fail($sformatf("release to queue write %0d cycles, over the specified %0d",
                           release_dispatch_max - L_QUEUE_DISPATCH, L_RELEASE_QUEUE));
        if (core_rel_busy_max > L_RELEASE_BUSY)
            fail($sformatf("rel_ready low for %0d cycles after a release, specified %0d",
                           core_rel_busy_max, L_RELEASE_BUSY));
        $display("FIGURE release_to_queue_cycles %0d", release_dispatch_max - L_QUEUE_DISPATCH);

        drain();
        check_counter(REG_WAIT_COUNT, 0, "WAIT_COUNT");
        check_counters();
        test_idle_core_two_slices();
        test_ahb_basic();
        drain();
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // R1: idle core with two queued handles from different slices
    // ------------------------------------------------------------------------
    task automatic test_idle_core_two_slices();
        int unsigned first_id;
        set_mask(5, 16'h0010);
        wait_active_settled();
        for (int round = 0; round < 6; round++) begin
            core_mode[4] = (round % 2) ? CORE_RANDOM : CORE_EAGER;
            core_ready_percent[4] = 50;
            core_hold_min[4] = round;
            core_hold_max[4] = round + 3;
            first_id = next_id;
            if (round >= 3) begin
                // core 4 holds an event while the two handles arrive
                core_hold_forever[4] = 1;
                send(PORT_PKT, tag_for(2, 300 + round, 0, 16'h1234), 5, TYPE_PARALLEL);
                sched_step(30);
            end
            send(PORT_PKT, tag_for(0, 100 + round, 0, 16'(round)), 5, round % 2 ? TYPE_PARALLEL : TYPE_ATOMIC);
            send(PORT_NOC, tag_for(1, 200 + round, 0, 16'(round)), 5, TYPE_ATOMIC);
            sched_step(40);
            core_hold_forever[4] = 0;
            drain(2000);
        end
        set_mask(5, 16'h0000);
        wait_active_settled();
        cores_set(CORE_EAGER, 100, 0, 9, 0);
    endtask

    // ------------------------------------------------------------------------
    // R10: AHB transfers
    // ------------------------------------------------------------------------
    task automatic test_ahb_basic();
        ahb_item_t items[$];

        // IDLE and BUSY get no wait state; reads back to back
        items.delete();
        items.push_back(ahb_item(0, REG_ID, 0, HTRANS_IDLE));
        items.push_back(ahb_item(0, REG_ID));
        items.push_back(ahb_item(0, REG_STATUS, 0, HTRANS_SEQ));
        items.push_back(ahb_item(0, REG_ID, 0, HTRANS_BUSY));
        items.push_back(ahb_item(0, REG_GROUP_WEIGHT + 12'd8, 0, HTRANS_SEQ));
        items.push_back(ahb_item(0, 12'h3F0));
        items.push_back(ahb_item(0, REG_ID, 0, HTRANS_IDLE));
        items.push_back(ahb_item(0, REG_GROUP_MASK + 12'd4));
        ahb_run(items);
        if (items[1].rdata != ID_VALUE)
            fail($sformatf("ID read %h", items[1].rdata));
        if (items[2].rdata != 32'h1)
            fail($sformatf("STATUS read %h, expected ACTIVE only", items[2].rdata));
        if (items[4].rdata != {28'h0, model.weight_fabric[2]})
            fail($sformatf("GROUP_WEIGHT[2] read %h", items[4].rdata));
        if (items[5].rdata != 0)
            fail("unused address read not 0");
        if (items[7].rdata != {16'h0, model.mask_fabric[1]})
            fail($sformatf("GROUP_MASK[1] read %h", items[7].rdata));
        foreach (items[i])
            if (items[i].trans inside {HTRANS_NONSEQ, HTRANS_SEQ} && items[i].waits != W_READ)
                fail($sformatf("register read %0d took %0d wait states, specified %0d",
                               i, items[i].waits, W_READ));

        // write then read of one register at once, and writes to read-only registers
        items.delete();
        items.push_back(ahb_item(1, REG_GROUP_WEIGHT + 12'd36, 32'hFFFF_FFF9));
        items.push_back(ahb_item(0, REG_GROUP_WEIGHT + 12'd36));
        items.push_back(ahb_item(1, REG_GROUP_MASK + 12'd36, 32'hABCD_0000));
        items.push_back(ahb_item(0, REG_GROUP_MASK + 12'd36));
        items.push_back(ahb_item(1, REG_ID, 32'h0));
        items.push_back(ahb_item(0, REG_ID));
        items.push_back(ahb_item(1, REG_DISPATCH_COUNT, 32'h55));
        ahb_run(items);
        model.weight_written(9, 4'd9);
        model.mask_written(9, 16'h0000, cycle);
        if (items[1].rdata != 32'h9)
            fail($sformatf("GROUP_WEIGHT[9] read %h after write, expected 9", items[1].rdata));
        if (items[3].rdata != 32'h0)
            fail($sformatf("GROUP_MASK[9] read %h after writing only high bits", items[3].rdata));
        if (items[5].rdata != ID_VALUE)
            fail("ID changed by a write");
        foreach (items[i])
            if (items[i].error || (items[i].write && items[i].waits != 0))
                fail($sformatf("transfer %0d: ERROR or a wait state on a write", i));

        // byte and halfword transfers get the two-cycle ERROR, and address
        // bits 1:0 of a word transfer are ignored
        items.delete();
        items.push_back(ahb_item(1, REG_GROUP_WEIGHT + 12'd40, 32'h3, HTRANS_NONSEQ, 3'd0));
        items.push_back(ahb_item(0, REG_GROUP_WEIGHT + 12'd40));
        items.push_back(ahb_item(0, REG_ID, 0, HTRANS_NONSEQ, 3'd1));
        items.push_back(ahb_item(1, REG_GROUP_WEIGHT + 12'd42, 32'h3));
        items.push_back(ahb_item(0, REG_GROUP_WEIGHT + 12'd41));
        ahb_run(items);
        if (!items[0].error || !items[2].error)
            fail($sformatf("unsupported size did not get ERROR (byte write %b, halfword read %b)",
                           items[0].error, items[2].error));
        if (items[1].error || items[3].error || items[4].error)
            fail("word transfer after an ERROR, or with address bits 1:0 set, got ERROR");
        if (items[1].rdata != {28'h0, model.weight_fabric[10]})
            fail($sformatf("a byte write with ERROR changed GROUP_WEIGHT[10] (read %h)", items[1].rdata));
        model.weight_written(10, 4'd3);
        if (items[4].rdata != 32'h3)
            fail($sformatf("word write with address bits 1:0 set was not taken (GROUP_WEIGHT[10] %h)",
                           items[4].rdata));
        wait_active_settled();
    endtask

    // ------------------------------------------------------------------------
    // Test: same flow, back to back
    // ------------------------------------------------------------------------
    task automatic burst_time(input logic [31:0] tags[$], output longint span);
        longint start;
        longint accepted;
        accepted = add_accepted[PORT_PKT];
        foreach (tags[i])
            send(PORT_PKT, tags[i], 3, TYPE_ATOMIC);
        sched_step();
        start = cycle;
        while (add_accepted[PORT_PKT] < accepted + tags.size())
            sched_step();
        span = add_last_cycle[PORT_PKT] - start;
    endtask

    task automatic test_same_flow();
        logic [31:0] tags[$];
        logic [31:0] tag;
        longint      span_same;
        longint      span_many;
        cores_set(CORE_EAGER, 100, 0, 0, 0);

        // a burst to one flow takes as long as a burst to many flows of one slice
        for (int round = 0; round < num_slices; round++) begin
            tags.delete();
            tag = tag_for(round, 17, 0, 16'h0101);
            for (int i = 0; i < 10; i++)
                tags.push_back(tag);
            burst_time(tags, span_same);
            drain();
            tags.delete();
            for (int i = 0; i < 10; i++)
                tags.push_back(tag_for(round, 40 + i, 0, 16'h0202));
            burst_time(tags, span_many);
            drain();
            $display("slice %0d: 10 adds to one flow in %0d cycles, to 10 flows in %0d", round, span_same, span_many);
            // The slice takes one add every second cycle, so a burst without
            // stalls is taken within two cycles per add.
            if (span_same > 2 * tags.size())
                fail($sformatf("adds to one flow stalled: %0d cycles for %0d adds", span_same, tags.size()));
        end

        // both ports to one flow in one cycle, with releases in flight
        for (int round = 0; round < 24; round++) begin
            tag = tag_for(round % num_slices, 60 + round, round, 16'(round * 31));
            for (int c = 0; c < NUM_CORES; c++) begin
                core_hold_min[c] = 0;
                core_hold_max[c] = round % 4;
            end
            for (int i = 0; i < 6; i++) begin
                send(PORT_PKT, tag, i, TYPE_ATOMIC);
                send(PORT_NOC, tag_for(round % num_slices, 60 + round, round + 3, 16'(i)), i, TYPE_ATOMIC);
            end
            if (round % 3 == 0)
                send(PORT_NOC, tag, 2, TYPE_PARALLEL);
            sched_step(round % 7);
        end
        drain();

        // release and add of one flow in one cycle
        cores_set(CORE_EAGER, 100, 2, 2, 0);
        for (int round = 0; round < 16; round++) begin
            tag = tag_for(round % num_slices, 90 + round, 0, 16'h7777);
            send(PORT_PKT, tag, 0, TYPE_ATOMIC);
            sched_step(round % 12 + 3);
            send(PORT_PKT, tag, 0, TYPE_ATOMIC);
            send(PORT_NOC, tag, 1, TYPE_ATOMIC);
            drain();
        end

        // release on the edge of a dispatch transfer and a second release are discarded
        cores_set(CORE_EAGER, 100, 0, 3, 0);
        for (int round = 0; round < 4; round++) begin
            core_inject_release[round] = 1;
            sched_step(4);
        end
        for (int round = 0; round < 4; round++) begin
            send(PORT_PKT, tag_for(round, 130, 0, 16'h4444), 0, TYPE_PARALLEL);
            sched_step(40);
        end
        drain();
        check_counters();

        // both add ports to one slice take turns
        for (int s = 0; s < num_slices; s++)
            add_turns(s, 24);
        check_counters();
    endtask

    // The slice starts the adds of its two FIFOs in turn while both hold
    // one, and each port keeps at most four events that its slice has not
    // taken, two in the skid buffer and two in the FIFO. While both ports
    // offer, their transfer counts therefore differ by at most 4 + 1.
    localparam int ADD_TURN_GAP = 5;

    task automatic add_turns(input int slice, input int events);
        longint pkt_base;
        longint noc_base;
        longint gap;
        longint worst;
        int     n;
        cores_set(CORE_EAGER, 100, 0, 0, 0);
        pkt_base = add_accepted[PORT_PKT];
        noc_base = add_accepted[PORT_NOC];
        for (int i = 0; i < events; i++) begin
            send(PORT_PKT, tag_in_slice(slice, 140 + i), i % NUM_GROUPS, TYPE_PARALLEL);
            send(PORT_NOC, tag_in_slice(slice, 180 + i), i % NUM_GROUPS, TYPE_PARALLEL);
        end
        worst = 0;
        n     = 0;
        while (add_queue[PORT_PKT].size() > 0 && add_queue[PORT_NOC].size() > 0 && n < 100 * events) begin
            sched_step();
            n++;
            gap = (add_accepted[PORT_PKT] - pkt_base) - (add_accepted[PORT_NOC] - noc_base);
            if (gap < 0)
                gap = -gap;
            if (gap > worst)
                worst = gap;
        end
        $display("slice %0d: add transfers of the two ports at most %0d apart", slice, worst);
        if (worst > ADD_TURN_GAP)
            fail($sformatf("slice %0d: add transfers of the two ports %0d apart, at most %0d with adds taken in turn",
                           slice, worst, ADD_TURN_GAP));
        drain();
    endtask

    // ------------------------------------------------------------------------
    // Least-loaded pick (G7)
    // ------------------------------------------------------------------------
    // Core that G7 gives: the eligible core with the fewest queued handles,
    // and among those the first at or after the start core
    function automatic int least_loaded(input int depth[NUM_CORES], input int group, input int start);
        logic [15:0] mask;
        int          limit;
        int          core;
        int          best;
        mask  = model.mask_fabric[group];
        limit = 8 * int'(model.weight_fabric[group]) + 8;
        best  = -1;
        for (int i = 0; i < NUM_CORES; i++) begin
            core = (start + i) % NUM_CORES;
            if ((mask != 0 && !mask[core]) || depth[core] >= limit)
                continue;
            if (best < 0 || depth[core] < depth[best])
                best = core;
        end
        return best;
    endfunction

    // Every core holds an event, so no queue drains, and a burst of parallel
    // events of one slice is picked back to back, each pick seeing the one
    // before it only as the slice's own enqueue in flight. The cores then
    // drain their queues, which shows the core of every pick. The start core
    // of the first pick depends on the slice's earlier picks, so each of the
    // 16 is tried, and one of them must give every pick of the burst.
    task automatic pick_order(input int slice, input int group, input int burst);
        int unsigned ids[$];
        int          picked[int unsigned];
        int          depth[NUM_CORES];
        int          expected;
        int          matched;
        int          first_wrong;
        int          best_start;
        int          wrong;
        int          n;
        cores_set(CORE_EAGER, 100, 0, 2, 0);
        for (int c = 0; c < NUM_CORES; c++)
            core_hold_forever[c] = 1;
        for (int c = 0; c < NUM_CORES; c++) begin
            send(PORT_PKT, tag_in_slice(slice, 300 + c), group, TYPE_PARALLEL);
            sched_step(30);
        end
        sched_step(30);
        for (int c = 0; c < NUM_CORES; c++)
            if (!core_holding[c])
                fail($sformatf("pick order, slice %0d: core %0d holds no event before the burst", slice, c));

        // burst on the packet input port
        for (int c = 0; c < NUM_CORES; c++)
            core_offered[c].delete();
        for (int i = 0; i < burst; i++) begin
            ids.push_back(next_id);
            send(PORT_PKT, tag_in_slice(slice, i), group, TYPE_PARALLEL);
        end
        n = 0;
        while ((add_queue[PORT_PKT].size() > 0 || add_busy[PORT_PKT]) && n < 20 * burst) begin
            sched_step();
            n++;
        end
        sched_step(60);
        for (int c = 0; c < NUM_CORES; c++)
            core_hold_forever[c] = 0;
        drain();
        for (int c = 0; c < NUM_CORES; c++)
            foreach (core_offered[c][i])
                picked[core_offered[c][i]] = c;

        // replay the burst from each start core
        matched     = -1;
        first_wrong = -1;
        best_start  = 0;
        for (int start = 0; start < NUM_CORES && matched < 0; start++) begin
            foreach (depth[c])
                depth[c] = 0;
            wrong = -1;
            foreach (ids[i]) begin
                expected = least_loaded(depth, group, start + i);
                if (!picked.exists(ids[i]) || picked[ids[i]] != expected) begin
                    wrong = i;
                    break;
                end
                depth[expected]++;
            end
            if (wrong < 0)
                matched = start;
            else if (wrong > first_wrong) begin
                first_wrong = wrong;
                best_start  = start;
            end
        end
        if (matched < 0) begin
            foreach (depth[c])
                depth[c] = 0;
            for (int i = 0; i < first_wrong; i++)
                depth[picked[ids[i]]]++;
            fail($sformatf("pick order, slice %0d: pick %0d of the burst went to core %0d with %0d queued, G7 gives core %0d with %0d queued",
                           slice, first_wrong, picked.exists(ids[first_wrong]) ? picked[ids[first_wrong]] : -1,
                           picked.exists(ids[first_wrong]) ? depth[picked[ids[first_wrong]]] : -1,
                           least_loaded(depth, group, best_start + first_wrong),
                           depth[least_loaded(depth, group, best_start + first_wrong)]));
        end else begin
            $display("slice %0d: %0d picks in G7 order from start core %0d", slice, burst, matched);
        end
    endtask

    // ------------------------------------------------------------------------
    // Test: groups (R2, R5 and the starvation guard)
    // ------------------------------------------------------------------------
    task automatic test_groups();
        logic [31:0] tag_atomic;
        logic [31:0] tag_parallel;
        logic [31:0] waits;
        longint      widened;
        longint      first_new;
        int          heavy_left;
        int unsigned light_ids[$];
        int unsigned first_id;
        int          n;

        cores_set(CORE_RANDOM, 80, 1, 6, 0);

        // R2: parallel and atomic on one context index
        tag_atomic   = tag_for(1, 37, 0, 16'h1111);
        tag_parallel = tag_for(1, 37, 1, 16'h2222);
        set_mask(2, 16'h0004);
        set_mask(6, 16'h0040);
        set_mask(7, 16'h0200);
        set_weight(7, 4'd0);
        wait_active_settled();
        core_hold_forever[2] = 1;
        send(PORT_PKT, tag_atomic, 2, TYPE_ATOMIC);
        send(PORT_PKT, tag_atomic, 2, TYPE_ATOMIC);
        send(PORT_NOC, tag_atomic, 2, TYPE_ATOMIC);
        sched_step(40);
        for (int i = 0; i < 6; i++)
            send(i % 2 ? PORT_NOC : PORT_PKT, tag_parallel, 6, TYPE_PARALLEL);
        sched_step(200);
        if (model.outstanding() != 2)
            fail($sformatf("R2: %0d events outstanding while the atomic flow is held, expected 2",
                           model.outstanding()));

        // group 7 has no room: core 9 stalls at depth 8
        core_mode[9] = CORE_STALL;
        for (int i = 0; i < 24; i++) begin
            if (i % 3 == 0)
                send(PORT_PKT, tag_atomic, 7, TYPE_ATOMIC);
            else if (i % 3 == 1)
                send(PORT_PKT, tag_parallel, 7, TYPE_PARALLEL);
            else
                send(PORT_NOC, tag_for(i % 4, 400 + i, 0, 16'h3333), 7, TYPE_PARALLEL);
        end
        sched_step(300);
        read_counter(REG_WAIT_COUNT, waits);
        if (waits == 0)
            fail("R2: no handle waited although group 7 had no room");
        core_hold_forever[2] = 0;
        sched_step(100);
        core_mode[9] = CORE_RANDOM;
        drain();

        // R5: widen a mask while handles wait
        set_mask(3, 16'h0010);
        set_weight(3, 4'd0);
        wait_active_settled();
        core_mode[4] = CORE_STALL;
        for (int i = 0; i < 20; i++)
            send(i % 2, tag_for(i % 4, 450 + i, 0, 16'h5555), 3, i % 3 ? TYPE_PARALLEL : TYPE_ATOMIC);
        sched_step(300);
        if (model.outstanding() < 11)
            fail($sformatf("R5: only %0d events outstanding before the mask widens", model.outstanding()));
        for (int c = 0; c < NUM_CORES; c++)
            core_offer_cycle[c] = 0;
        widened = cycle;
        set_mask(3, 16'h0030);
        first_new = -1;
        n = 0;
        while (first_new < 0 && n < 2000) begin
            sched_step();
            n++;
            if (disp_valid[5])
                first_new = cycle;
        end
        $display("R5: first dispatch on the new core %0d cycles after the mask write", first_new - widened);
        if (first_new < 0)
            fail("R5: the new core 5 never got an event after the mask widened");
        else if (first_new - widened > (L_CFG_COPY + 2) * 13 / 10 + L_ADD_DISPATCH + 4)
            fail($sformatf("R5: new core 5 got its first event %0d cycles after the write, bound %0d",
                           first_new - widened, (L_CFG_COPY + 2) * 13 / 10 + L_ADD_DISPATCH + 4));
        wait_active_settled();
        core_mode[4] = CORE_RANDOM;
        drain();

        // starvation guard: group 11 light, group 10 heavy, both on cores 12 and 13
        set_mask(10, 16'h3000);
        set_weight(10, 4'd3);
        set_mask(11, 16'h3000);
        set_weight(11, 4'd0);
        wait_active_settled();
        for (int c = 12; c < 14; c++) begin
            core_hold_min[c] = 4;
            core_hold_max[c] = 12;
        end
        for (int i = 0; i < 600; i++) begin
            while (add_queue[PORT_PKT].size() > 4)
                sched_step();
            send(PORT_PKT, $urandom(), 10, TYPE_PARALLEL);
            if (i % 60 == 30) begin
                light_ids.push_back(next_id);
                send(PORT_NOC, $urandom(), 11, TYPE_PARALLEL);
            end
        end

        // every light event must leave while the heavy group still has events waiting
        n = 0;
        while (light_ids.size() > 0 && n < 20000) begin
            sched_step();
            n++;
            if (add_queue[PORT_NOC].size() == 0 && !model.pending.exists(light_ids[0])) begin
                heavy_left = 0;
                foreach (model.pending[id])
                    if (model.pending[id].group == 10)
                        heavy_left++;
                $display("light group event %0d dispatched with %0d heavy group events waiting",
                         light_ids[0], heavy_left);
                if (heavy_left < 20)
                    fail($sformatf("light group event %0d waited until the heavy group had drained",
                                   light_ids[0]));
                void'(light_ids.pop_front());
            end
        end
        drain(40000);
        check_counters();

        // G7 in every slice, up to ten queued handles a core
        set_mask(0, 16'h0000);
        set_weight(0, WEIGHT_RESET);
        wait_active_settled();
        for (int s = 0; s < num_slices; s++)
            pick_order(s, 0, 10 * NUM_CORES);
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Test: AHB and counter reads across resets (R6, R10)
    // ------------------------------------------------------------------------
    task automatic traffic_burst(input int events);
        for (int i = 0; i < events; i++)
            send(i % 2, $urandom(), i % 16, i % 3 ? TYPE_ATOMIC : TYPE_PARALLEL);
    endtask

    task automatic test_ahb();
        logic [31:0] data;
        int          waits;
        ahb_item_t   items[$];
        longint      value;
        longint      value_pkt;
        longint      expected;
        longint      asserted;
        int          read_cycles;

        cores_set(CORE_RANDOM, 80, 0, 4, 0);
        test_ahb_basic();

        // R6: sweep a scheduler reset over each cycle of a counter read
        read_cycles = (W_COUNTER + 3) * 13 / 10 + 4;
        for (int d = 0; d <= read_cycles; d++) begin
            traffic_burst(6 + d % 5);
            drain();
            value = model.count_dispatch[d % NUM_CORES];
            value_pkt = model.count_add_pkt;
            items.delete();
            items.push_back(ahb_item(0, REG_DISPATCH_COUNT + 12'(4 * (d % NUM_CORES))));
            items.push_back(ahb_item(0, REG_ADD_PKT_COUNT));
            items.push_back(ahb_item(0, REG_ADD_PKT_COUNT));
            fork
                ahb_run(items);
                begin
                    @(posedge fabric_clk);
                    sched_step(d);
                    sched_reset_assert();
                    asserted = fabric_cycle;
                end
            join
            foreach (items[i]) begin
                expected = i == 0 ? value : value_pkt;
                if (items[i].error)
                    fail($sformatf("R6 offset %0d: read %0d got ERROR", d, i));
                if (items[i].addr_edge > asserted + L_ACTIVE_FALL + 1) begin
                    if (items[i].rdata != 0 || items[i].waits != W_READ)
                        fail($sformatf("R6 offset %0d: read %0d in reset returned %0d with %0d waits",
                                       d, i, items[i].rdata, items[i].waits));
                end else if (items[i].rdata != 0 && items[i].rdata != expected[31:0]) begin
                    fail($sformatf("R6 offset %0d: read %0d across the reset returned %0d, counter %0d",
                                   d, i, items[i].rdata, expected));
                end
                if (items[i].done_fabric + 1 > asserted + L_ACTIVE_FALL + W_READ + 1 + 2 * i)
                    fail($sformatf("R6 offset %0d: read %0d completed %0d fabric cycles after the reset",
                                   d, i, items[i].done_fabric + 1 - asserted));
            end

            // counter read while in reset and during initialization
            ahb_read(REG_RELEASE_COUNT, data, waits);
            if (data != 0 || waits != W_READ)
                fail($sformatf("counter read in reset: data %0d, %0d wait states", data, waits));
            sched_step(SCHED_RESET_CYCLES);
            sched_reset_release();
            sched_step(d * 11);
            ahb_read(REG_ADD_NOC_COUNT, data, waits);
            if (data != 0 || (waits != W_READ && d * 11 < 400))
                fail($sformatf("counter read during initialization: data %0d, %0d wait states", data, waits));
            wait_init();
            wait_active_settled();
            check_counter(REG_DISPATCH_COUNT + 12'(4 * (d % NUM_CORES)), 0, "DISPATCH_COUNT after reset");
            traffic_burst(2);
            drain();
            check_counter(REG_DISPATCH_COUNT + 12'(4 * (d % NUM_CORES)), model.count_dispatch[d % NUM_CORES],
                          "DISPATCH_COUNT after reset and traffic");
        end

        // fabric reset during a waiting counter read, then accesses right after it
        for (int d = 0; d <= W_COUNTER + 2; d++) begin
            traffic_burst(4);
            drain();
            set_weight(15, 4'd4);
            wait_active_settled();
            items.delete();
            items.push_back(ahb_item(0, REG_DISPATCH_COUNT + 12'(4 * (d % NUM_CORES))));
            fork
                ahb_run(items);
                begin
                    fabric_step(d);
                    fabric_reset_assert();
                end
            join
            fabric_reset_hold();

            // a transfer in reset completes at once and is not performed
            items.delete();
            items.push_back(ahb_item(0, REG_ID));
            items.push_back(ahb_item(1, REG_GROUP_MASK, 32'h1));
            ahb_run(items);
            if (items[0].rdata != 0 || items[0].waits != 0 || items[1].waits != 0)
                fail("transfer in fabric reset was performed or waited");
            fabric_exit_check(1);
            read_expect(REG_GROUP_MASK, 32'h0, "GROUP_MASK[0] after fabric reset");
            check_counter(REG_DISPATCH_COUNT + 12'(4 * (d % NUM_CORES)), model.count_dispatch[d % NUM_CORES],
                          "DISPATCH_COUNT after fabric reset");
            wait_active_settled();
        end
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Test: each reset alone in mid-traffic
    // ------------------------------------------------------------------------
    task automatic check_stale_released(input int limit = 4000);
        int n;
        n = 0;
        for (int c = 0; c < NUM_CORES; c++)
            while (core_stale_hold[c]) begin
                sched_step();
                n++;
                if (n > limit) begin
                    fail($sformatf("core %0d release after the scheduler reset was never taken", c));
                    return;
                end
            end
    endtask

    task automatic test_resets();
        int          holding;
        logic [31:0] data;
        int          waits;
        ahb_item_t   items[$];

        cores_set(CORE_RANDOM, 70, 2, 30, 20);
        make_flow_pool(64);
        set_mask(5, 16'h000F);
        wait_active_settled();

        // test reset alone: no port changes
        traffic_on = 1;
        sched_step(800);
        test_reset_pulse();
        sched_step(300);
        test_reset_pulse(40);
        sched_step(300);
        traffic_on = 0;
        drain();
        check_counters();

        // fabric reset alone: the scheduler keeps working and the masks widen
        traffic_on = 1;
        sched_step(600);
        fabric_reset_assert();
        fabric_reset_hold();
        fabric_exit_check(0);
        read_expect(REG_GROUP_MASK + 12'd20, 32'h0, "GROUP_MASK[5] after fabric reset");
        wait_active_settled();
        sched_step(400);
        traffic_on = 0;
        drain();
        check_counters();

        // scheduler reset alone with events held, offered and queued
        traffic_on = 1;
        sched_step(700);
        holding = 0;
        for (int c = 0; c < NUM_CORES; c++)
            holding += core_holding[c];
        fork
            sched_reset_pulse(9);
            begin
                // accesses in the first cycles after the reset ends
                @(posedge sched_rst_n);
                fabric_step();
                ahb_read(REG_DISPATCH_COUNT, data, waits);
                if (data != 0)
                    fail("counter read right after the scheduler reset was not 0");
            end
        join
        traffic_on = 0;
        holding = stale_at_reset;
        $display("scheduler reset with %0d cores holding events", holding);
        if (holding == 0)
            fail("no core held an event at the scheduler reset");
        sched_step(2);
        wait_init();
        check_stale_released();
        wait_active_settled();
        read_expect(REG_GROUP_MASK + 12'd20, 32'h0, "GROUP_MASK[5] after scheduler reset");
        drain();
        check_counters();
        if (model.count_discard != holding)
            fail($sformatf("%0d releases discarded, expected at least %0d", model.count_discard, holding));

        // all three together in mid-traffic, then traffic again
        traffic_on = 1;
        sched_step(500);
        fork
            sched_reset_pulse();
            fabric_reset_pulse();
            test_reset_pulse();
        join
        sched_step(2);
        wait_init();
        wait_active_settled();
        sched_step(600);
        traffic_on = 0;
        drain();
        check_stale_released();
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Test: minimum reset lengths and resets across a configuration copy
    // ------------------------------------------------------------------------
    task automatic spread_check(input int group, input logic [15:0] allowed, input bit expect_spread);
        int unsigned first_id;
        int          cores_used[NUM_CORES];
        int          count;
        int          core;
        longint      at;
        for (int c = 0; c < NUM_CORES; c++)
            cores_used[c] = model.count_dispatch[c];
        for (int i = 0; i < 12; i++)
            send(PORT_PKT, $urandom(), group, TYPE_PARALLEL);
        drain();
        count = 0;
        for (int c = 0; c < NUM_CORES; c++)
            if (model.count_dispatch[c] != cores_used[c]) begin
                count++;
                if (!allowed[c])
                    fail($sformatf("group %0d event on core %0d outside the mask", group, c));
            end
        if (expect_spread && count < 2)
            fail($sformatf("group %0d events all on one core although its mask was reset", group));
    endtask

    task automatic test_reset_min();
        int copy_cycles;
        cores_set(CORE_RANDOM, 80, 0, 8, 10);
        make_flow_pool(128);

        // each reset alone at its minimum length in mid-traffic
        traffic_on = 1;
        sched_step(400);
        sched_reset_pulse();
        sched_step(2);
        wait_init();
        sched_step(300);
        fabric_reset_pulse();
        fabric_step(L_FABRIC_EXIT);
        wait_active_settled();
        sched_step(200);
        test_reset_pulse();
        sched_step(300);
        traffic_on = 0;
        drain();
        check_stale_released();
        check_counters();

        // fabric reset in each cycle of a configuration copy
        cores_set(CORE_EAGER, 100, 0, 2, 0);
        copy_cycles = L_CFG_COPY + 3;
        for (int d = 0; d <= copy_cycles; d++) begin
            model.mask_written(5, 16'h8000, cycle);
            fork
                ahb_write(REG_GROUP_MASK + 12'd20, 32'h8000);
                begin
                    fabric_step(d + 1);
                    fabric_reset_pulse();
                end
            join
            fabric_step(L_FABRIC_EXIT);
            wait_active_settled();
            read_expect(REG_GROUP_MASK + 12'd20, 32'h0, "GROUP_MASK[5] after fabric reset");
            spread_check(5, 16'hFFFF, 1);
        end

        // scheduler reset in each cycle of a configuration copy
        for (int d = 0; d <= copy_cycles * 13 / 10 + 2; d++) begin
            set_mask(5, 16'h0000);
            wait_active_settled();
            model.mask_written(5, 16'h8000, cycle);
            fork
                ahb_write(REG_GROUP_MASK + 12'd20, 32'h8000);
                begin
                    sched_step(d + 1);
                    sched_reset_pulse();
                end
            join
            sched_step(2);
            wait_init();
            wait_active_settled();
            read_expect(REG_GROUP_MASK + 12'd20, 32'h8000, "GROUP_MASK[5] after scheduler reset");
            spread_check(5, 16'h8000, 0);
        end
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Test: full slices and interconnect adds
    // ------------------------------------------------------------------------
    task automatic test_full();
        longint accepted;
        longint fullest;
        longint stalled;
        int     n;
        cores_set(CORE_STALL, 0, 0, 0, 0);

        // fill every slice through the packet input port
        for (int i = 0; i < num_slices * SLICE_EVENTS + 64; i++)
            send(PORT_PKT, tag_for(i % num_slices, (i * 7) % SLICE_EVENTS, i / 2048, 16'(i)),
                 i % 16, i % 5 ? TYPE_ATOMIC : TYPE_PARALLEL);
        send(PORT_PKT, 32'h1234_5678, 0, 2'd2);
        stalled = 0;
        accepted = -1;
        n = 0;
        while (stalled < 200 && n < 20000) begin
            sched_step();
            n++;
            if (add_accepted[PORT_PKT] == accepted)
                stalled++;
            else
                stalled = 0;
            accepted = add_accepted[PORT_PKT];
        end
        $display("packet input port stopped after %0d adds", accepted);
        for (int s = 0; s < num_slices; s++)
            $display("  slice %0d: %0d adds, %0d offered", s, model.count_slice_add[s], model.count_slice_dispatch[s]);
        fullest = 0;
        for (int s = 0; s < num_slices; s++)
            if (model.count_slice_add[s] - model.count_slice_dispatch[s] > fullest)
                fullest = model.count_slice_add[s] - model.count_slice_dispatch[s];
        if (fullest < SLICE_EVENTS - RESERVED_ENTRIES - 2 || fullest > SLICE_EVENTS - RESERVED_ENTRIES + 3)
            fail($sformatf("packet input port stopped with %0d entries used in the fullest slice", fullest));

        // cores take their offered events and add two each through the interconnect
        cores_set(CORE_RANDOM, 100, 0, 0, 0);
        for (int c = 0; c < NUM_CORES; c++)
            core_hold_forever[c] = 1;
        sched_step(20);
        for (int c = 0; c < NUM_CORES; c++)
            if (core_holding[c]) begin
                send(PORT_NOC, tag_for(0, 3 + c, 0, 16'h6666), c, TYPE_ATOMIC, c);
                send(PORT_NOC, tag_for(0, 3 + c, 1, 16'h6767), c, TYPE_PARALLEL, c);
                core_adds_open[c] += 2;
            end
        send(PORT_NOC, 32'h8765_4321, 0, 2'd3);
        n = 0;
        while (add_queue[PORT_NOC].size() > 0 && n < 3000) begin
            sched_step();
            n++;
        end
        if (add_queue[PORT_NOC].size() > 0)
            fail($sformatf("interconnect adds deadlocked with full slices: %0d not taken",
                           add_queue[PORT_NOC].size()));
        for (int c = 0; c < NUM_CORES; c++)
            core_hold_forever[c] = 0;
        cores_set(CORE_RANDOM, 90, 0, 2, 25);
        drain(40000);
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Test: starvation guard count and retry order
    // ------------------------------------------------------------------------
    // A tag of the given slice, from the contexts at and after a start
    function automatic logic [31:0] tag_in_slice(input int slice, input int start);
        logic [31:0] tag;
        for (int i = 0; i < SLICE_EVENTS; i++) begin
            tag = tag_for(slice, (start + i) % SLICE_EVENTS, 0, 16'(start));
            if (tag_slice(tag) == slice)
                return tag;
        end
        return tag;
    endfunction

    // Retries started by a slice, as its operation count less the adds,
    // atomic releases and dispatches of the model
    task automatic read_retries(input int slice, output longint retries);
        logic [31:0] data;
        read_counter(REG_SLICE_OP_COUNT + 12'(4 * slice), data);
        retries = longint'(data) - longint'(model.slice_op_floor(slice));
    endtask

    // Exactly one depth fall: one event through the empty queue of an idle core
    task automatic depth_fall_once(input int group, input int core);
        int unsigned id;
        int          offered_core;
        longint      at;
        id = next_id;
        send(PORT_PKT, $urandom(), group, TYPE_PARALLEL);
        wait_offer(id, offered_core, at);
        if (offered_core != core)
            fail($sformatf("group %0d event offered to core %0d outside its mask", group, offered_core));
        wait_released(offered_core);
        sched_step(4);
    endtask

    // The core holds one event and its queue fills to the limit of weight 0
    task automatic hold_and_fill(input int core, input int group, input int depth);
        int unsigned id;
        int          offered_core;
        longint      at;
        core_hold_forever[core] = 1;
        id = next_id;
        send(PORT_PKT, $urandom(), group, TYPE_PARALLEL);
        wait_offer(id, offered_core, at);
        sched_step(4);
        if (!core_holding[core])
            fail($sformatf("core %0d did not take the event that it should hold", core));
        for (int i = 0; i < depth; i++)
            send(PORT_PKT, $urandom(), group, TYPE_PARALLEL);
        sched_step(80);
    endtask

    // Every group but one waits in the slice at weight 0 on one full core,
    // and the last group makes depth falls on another core. Each waiting
    // group is retried after exactly 16 falls, and each retry that sets the
    // limit aside starts its count again. The retries are seen in the
    // slice's operation count.
    task automatic guard_count(input int slice, input int faller, input int handles);
        int     core;
        int     other_core;
        int     first;
        longint base;
        longint retries;
        longint expected;
        core       = (5 * slice + 2) % NUM_CORES;
        other_core = (core + 8) % NUM_CORES;
        first      = (faller + 1) % NUM_GROUPS;
        for (int g = 0; g < NUM_GROUPS; g++)
            set_mask(g, 16'(1) << (g == faller ? other_core : core));
        wait_active_settled();
        hold_and_fill(core, first, 8);
        for (int g = 0; g < NUM_GROUPS; g++)
            if (g != faller)
                set_weight(g, 4'd0);
        wait_active_settled();

        read_retries(slice, base);
        for (int i = 0; i < handles; i++)
            for (int g = 0; g < NUM_GROUPS; g++)
                if (g != faller)
                    send(PORT_PKT, tag_in_slice(slice, 16 * i + g), g, TYPE_PARALLEL);
        sched_step(120);
        for (int handle = 0; handle < handles; handle++)
            for (int fall = 1; fall <= GUARD_FALLS; fall++) begin
                depth_fall_once(faller, other_core);
                if (fall < GUARD_FALLS - 1)
                    continue;
                sched_step(60);
                read_retries(slice, retries);
                expected = (NUM_GROUPS - 1) * (handle + (fall == GUARD_FALLS));
                if (retries - base != expected)
                    fail($sformatf("slice %0d: %0d retries after %0d depth falls for handle %0d of each group, expected %0d",
                                   slice, retries - base, fall, handle, expected));
            end
        $display("slice %0d: %0d groups retried after every %0d depth falls", slice, NUM_GROUPS - 1, GUARD_FALLS);

        core_hold_forever[core] = 0;
        drain();
        for (int g = 0; g < NUM_GROUPS; g++) begin
            set_mask(g, 16'h0);
            set_weight(g, WEIGHT_RESET);
        end
        wait_active_settled();
    endtask

    // Groups 2 to 15 wait in one slice on a full core. A retry of group 2
    // alone sets the round-robin pointer, and the copy after a fabric reset
    // then gives every group room at once. The handles are picked onto the
    // idle cores in turn, so walking the cores from the one that got group 3
    // must give groups 3 to 15 in order.
    task automatic retry_order(input int slice);
        int          core;
        int          first;
        int          walk;
        int          expected;
        int          got[NUM_CORES];
        int unsigned id;
        logic [31:0] waits_before;
        logic [31:0] waits_after;
        core = (3 * slice + 5) % NUM_CORES;
        set_mask(1, 16'(1) << core);
        for (int g = 2; g < NUM_GROUPS; g++) begin
            set_mask(g, 16'(1) << core);
            set_weight(g, 4'd0);
        end
        wait_active_settled();

        // every core takes one group 0 event and holds it, so no queue drains
        for (int c = 0; c < NUM_CORES; c++)
            core_hold_forever[c] = 1;
        for (int c = 0; c < NUM_CORES; c++) begin
            send(PORT_PKT, tag_in_slice(slice, 300 + c), 0, c == 0 ? TYPE_ATOMIC : TYPE_PARALLEL);
            sched_step(30);
        end
        sched_step(30);
        for (int c = 0; c < NUM_CORES; c++)
            if (!core_holding[c])
                fail($sformatf("retry order, slice %0d: core %0d holds no event", slice, c));
        if (model.outstanding() != 0)
            fail($sformatf("retry order, slice %0d: %0d events queued before the fill", slice, model.outstanding()));
        for (int i = 0; i < 8; i++)
            send(PORT_PKT, $urandom(), 1, TYPE_PARALLEL);
        sched_step(80);

        read_counter(REG_WAIT_COUNT, waits_before);
        for (int g = 2; g < NUM_GROUPS; g++)
            send(g % 2, tag_in_slice(slice, 340 + g), g, TYPE_PARALLEL);
        sched_step(100);
        read_counter(REG_WAIT_COUNT, waits_after);
        if (waits_after - waits_before != NUM_GROUPS - 2)
            fail($sformatf("retry order, slice %0d: %0d handles waited, expected %0d",
                           slice, waits_after - waits_before, NUM_GROUPS - 2));

        set_weight(2, WEIGHT_RESET);
        wait_active_settled();
        sched_step(40);
        fabric_reset_pulse();

        // Adds to the held flow join its pending list without a pick. They
        // take turns with the retries, so that the order is also kept with
        // other operations between the retries.
        for (int i = 0; i < 60; i++)
            send(PORT_PKT, tag_in_slice(slice, 300), 0, TYPE_ATOMIC);
        fabric_step(L_FABRIC_EXIT);
        wait_active_settled();
        sched_step(150);

        // release every core and note the group of its next event
        for (int c = 0; c < NUM_CORES; c++) begin
            core_offered[c].delete();
            core_hold_forever[c] = 0;
        end
        drain();
        first = -1;
        for (int c = 0; c < NUM_CORES; c++) begin
            got[c] = -1;
            foreach (core_offered[c][i]) begin
                id = core_offered[c][i];
                if (event_group.exists(id) && event_group[id] >= 3)
                    got[c] = event_group[id];
            end
            if (got[c] == 3)
                first = c;
        end
        if (first < 0) begin
            fail($sformatf("retry order, slice %0d: no core got the group 3 handle", slice));
            return;
        end
        walk = first;
        for (expected = 3; expected < NUM_GROUPS; expected++) begin
            if (got[walk] != expected) begin
                fail($sformatf("retry order, slice %0d: core %0d got group %0d, expected %0d in round-robin order",
                               slice, walk, got[walk], expected));
                break;
            end
            walk = (walk + 1) % NUM_CORES;
            if (walk == core)
                walk = (walk + 1) % NUM_CORES;
        end
        $display("slice %0d: groups 3 to %0d retried in order onto cores from %0d", slice, NUM_GROUPS - 1, first);
    endtask

    task automatic test_retry();
        cores_set(CORE_EAGER, 100, 0, 2, 0);
        for (int s = 0; s < num_slices; s++) begin
            guard_count(s, NUM_GROUPS - 1 - s, 2);
            guard_count(s, s, 1);
        end
        for (int s = 0; s < num_slices; s++)
            retry_order(s);
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Test: starvation guard under a flood of a heavy group
    // ------------------------------------------------------------------------
    localparam int HEAVY_GROUP  = 4;
    localparam int LIGHT_GROUP  = 5;
    localparam int MARKER_GROUP = 6;
    localparam int LIGHT_EACH   = 4;
    localparam int STARVE_PAIR  = 3;

    // Four guard passes of 16 falls, then at most 128 + 2 handles ahead in
    // each of the two queues, which the cores drain in turn, and 64 of margin
    localparam int STARVE_FALLS_BOUND = LIGHT_EACH * GUARD_FALLS + 2 * (QUEUE_DEPTH + 2) + 64;

    bit          starve_watch = 0;
    longint      starve_falls = 0;
    int          light_slice[int unsigned];
    longint      light_falls[int unsigned];
    int unsigned marker_id[2];
    int          marker_ahead[2];
    bit          marker_seen[2];

    // Depth falls, counted as offers on the two cores of the pair
    initial begin : starve_monitor
        bit          last_valid[2];
        bit          valid;
        int          c;
        int unsigned id;
        last_valid = '{0, 0};
        forever begin
            sched_step();
            for (int i = 0; i < 2; i++) begin
                c     = 2 * STARVE_PAIR + i;
                valid = disp_valid[c];
                if (starve_watch && valid && !last_valid[i]) begin
                    id = word_id(disp_data[96*c +: 64]);
                    starve_falls++;
                    if (light_slice.exists(id))
                        light_falls[id] = starve_falls;
                    if (marker_id[i] == id)
                        marker_seen[i] = 1;
                    else if (marker_id[i] != 0 && !marker_seen[i])
                        marker_ahead[i]++;
                end
                last_valid[i] = valid;
            end
        end
    end

    task automatic test_starve();
        logic [15:0] pair_mask;
        bit          flood;
        int          sent;
        int          n;
        int          heavy_open[MAX_SLICES];
        longint      light_start;
        longint      slice_last[MAX_SLICES];
        longint      worst;
        bit          missing;

        // heavy and light group on one pair of cores, a marker group on each
        pair_mask = 16'h3 << (2 * STARVE_PAIR);
        set_mask(HEAVY_GROUP, pair_mask);
        set_weight(HEAVY_GROUP, 4'd15);
        set_mask(LIGHT_GROUP, pair_mask);
        set_weight(LIGHT_GROUP, 4'd0);
        for (int i = 0; i < 2; i++)
            set_mask(MARKER_GROUP + i, 16'h1 << (2 * STARVE_PAIR + i));
        wait_active_settled();
        cores_set(CORE_EAGER, 100, 0, 2, 0);
        marker_id    = '{0, 0};
        marker_ahead = '{0, 0};
        marker_seen  = '{0, 0};

        flood = 1;
        sent  = 0;
        fork
            // heavy flood on the packet input port
            while (flood) begin
                while (add_queue[PORT_PKT].size() < 4) begin
                    send(PORT_PKT, tag_in_slice(sent % num_slices, sent % SLICE_EVENTS),
                         HEAVY_GROUP, TYPE_PARALLEL);
                    sent++;
                end
                sched_step();
            end

            begin
                sched_step(4000);

                // One marker of weight 15 on each core of the pair. The
                // offers ahead of it give the depth of its queue.
                starve_watch = 1;
                for (int i = 0; i < 2; i++) begin
                    marker_id[i] = next_id;
                    send(PORT_NOC, tag_in_slice(i, 100), MARKER_GROUP + i, TYPE_PARALLEL);
                end
                sched_step(400);

                // heavy handles wait in every slice, beyond what both queues hold
                foreach (heavy_open[s])
                    heavy_open[s] = 0;
                foreach (model.pending[id])
                    if (model.pending[id].group == HEAVY_GROUP)
                        heavy_open[tag_slice(model.pending[id].tag)]++;
                for (int s = 0; s < num_slices; s++) begin
                    $display("slice %0d: %0d heavy events in the block", s, heavy_open[s]);
                    if (heavy_open[s] <= 2 * (QUEUE_DEPTH + 1))
                        fail($sformatf("slice %0d holds %0d heavy events, so none need wait", s, heavy_open[s]));
                end

                // light handles through the interconnect port
                light_start = starve_falls;
                for (int i = 0; i < LIGHT_EACH; i++)
                    for (int s = 0; s < num_slices; s++) begin
                        light_slice[next_id] = s;
                        send(PORT_NOC, tag_in_slice(s, 200 + 16 * i), LIGHT_GROUP, TYPE_PARALLEL);
                    end
                n = 0;
                while ((light_falls.num() < light_slice.num() || !marker_seen[0] || !marker_seen[1])
                       && starve_falls - light_start < 3 * STARVE_FALLS_BOUND && n < 60000) begin
                    sched_step();
                    n++;
                end
                flood = 0;
            end
        join
        starve_watch = 0;

        // last light handle of each slice
        foreach (slice_last[s])
            slice_last[s] = 0;
        missing = 0;
        foreach (light_slice[id])
            if (!light_falls.exists(id))
                missing = 1;
            else if (light_falls[id] - light_start > slice_last[light_slice[id]])
                slice_last[light_slice[id]] = light_falls[id] - light_start;
        worst = 0;
        for (int s = 0; s < num_slices; s++) begin
            $display("slice %0d: last light handle offered after %0d depth falls", s, slice_last[s]);
            if (slice_last[s] > worst)
                worst = slice_last[s];
        end
        for (int i = 0; i < 2; i++)
            $display("core %0d: %0d events offered ahead of the marker", 2 * STARVE_PAIR + i, marker_ahead[i]);
        $display("FIGURE starve_falls %0d", worst);

        // heavy group drains on every core
        set_mask(HEAVY_GROUP, 16'h0);
        wait_active_settled();
        drain(30000);
        check_counters();

        // A full queue shows at least 128 offers ahead of the marker: 127 or
        // 128 handles, and the one on its way to the core.
        for (int i = 0; i < 2; i++)
            if (!marker_seen[i] || marker_ahead[i] < QUEUE_DEPTH)
                fail($sformatf("core %0d: %0d events ahead of the marker, so its queue was not full",
                               2 * STARVE_PAIR + i, marker_ahead[i]));
        if (missing)
            fail($sformatf("a light handle was not offered within %0d depth falls", 3 * STARVE_FALLS_BOUND));
        if (worst > STARVE_FALLS_BOUND)
            fail($sformatf("last light handle of a slice offered after %0d depth falls, bound %0d",
                           worst, STARVE_FALLS_BOUND));
    endtask

    // ------------------------------------------------------------------------
    // Test: sustained load on both add ports
    // ------------------------------------------------------------------------
    task automatic test_sustained();
        bit  load;
        int  weight0_group;
        int  answer;
        real worst;
        real overall;
        real paused;
        logic [31:0] waits;

        weight0_group = 0;
        answer        = 0;
        void'($value$plusargs("weight0_group=%d", weight0_group));
        void'($value$plusargs("answer=%d", answer));
        if (weight0_group != 0) begin
            set_mask(0, 16'h0003);
            set_weight(0, 4'd0);
            wait_active_settled();
        end

        // With answer set, a core raises disp_ready only in the cycle after
        // it has seen disp_valid.
        cores_set(answer != 0 ? CORE_ANSWER : CORE_EAGER, 100, 0, 0, 0);

        load = 1;
        fork
            // Both ports offer in every cycle. The interconnect port keeps
            // at most 32 events undispatched (rule C4).
            while (load) begin
                while (add_queue[PORT_PKT].size() < 4)
                    send(PORT_PKT, $urandom(), rand_range(0, 15), chance(70) ? TYPE_ATOMIC : TYPE_PARALLEL);
                while (add_queue[PORT_NOC].size() < 4 && noc_open.num() < RESERVED_ENTRIES)
                    send(PORT_NOC, $urandom(), rand_range(0, 15), chance(70) ? TYPE_ATOMIC : TYPE_PARALLEL);
                sched_step();
            end

            begin
                sched_step(4000);
                measure_slices(16000, worst, overall, paused, 1);
                load = 0;
            end
        join
        print_figures("sustained_", worst, overall, paused);
        if (weight0_group != 0) begin
            read_counter(REG_WAIT_COUNT, waits);
            if (waits == 0)
                fail("group 0 never waited, so the case was not reached");
            $display("handles waited: %0d", waits);
        end
        drain(40000);
        check_counters();
        noc_open_check();
        if ($rtoi(worst * 100.0 + 0.5) > 200)
            fail($sformatf("slice cycles per operation %0.3f over 2.00 under sustained load", worst));
    endtask

    // ------------------------------------------------------------------------
    // Test: shift entry and exit
    // ------------------------------------------------------------------------
    // Enters and leaves the shift mode in the order of the interface, with
    // test_shift sampled high at the given number of test_clk edges, and
    // restarts the functional clocks once the muxes are sure to have
    // switched back. scan_en stays low, so that the scan flops of the
    // stitched netlist take their functional next state on the shift edges
    // as the RTL does, and the run holds on both.
    task automatic shift_pass(input int high_edges);
        sched_clock_on  = 1'b0;
        fabric_clock_on = 1'b0;
        wait (!sched_clk && !fabric_clk);
        @(posedge test_clk);
        #(DRIVE_NS);
        test_mode = 1'b1;
        @(posedge test_clk);
        #(DRIVE_NS);
        test_shift = 1'b1;
        repeat (high_edges) @(posedge test_clk);
        #(DRIVE_NS);
        test_shift = 1'b0;

        // the first edge that samples test_shift low, then L_SHIFT_STOP more
        repeat (L_SHIFT_STOP + 1) @(posedge test_clk);
        #(DRIVE_NS);
        test_mode = 1'b0;
        @(posedge test_clk);
        #(DRIVE_NS);
        sched_clock_on  = 1'b1;
        fabric_clock_on = 1'b1;
    endtask

    // An idle block takes each shift edge as an idle cycle of its group.
    // Every group gets the same number of edges, which keeps the issue
    // phases of the slices that share a return bus opposite, so the block
    // must go on as before the shift.
    task automatic test_shift_modes();
        logic [31:0] data;
        logic [15:0] masks[NUM_GROUPS];
        logic [3:0]  weights[NUM_GROUPS];
        int          waits;
        int          high_edges;

        cores_set(CORE_RANDOM, 80, 0, 6, 10);
        make_even_flow_pool(160);
        traffic_even = 1;
        for (int g = 0; g < NUM_GROUPS; g += 4)
            set_mask(g, 16'h5555 << (g / 4));
        set_weight(3, 4'd6);
        set_weight(7, 4'd1);
        wait_active_settled();
        for (int g = 0; g < NUM_GROUPS; g++) begin
            masks[g]   = model.mask_fabric[g];
            weights[g] = model.weight_fabric[g];
        end

        // one pass that gives every group one shift edge, and one that gives two
        for (int pass = 0; pass < 2; pass++) begin
            traffic_on = 1;
            sched_step(600);
            traffic_on = 0;
            drain();
            check_counters();
            high_edges = pass == 0 ? 4 : 6;
            shift_pass(high_edges);
            $display("shift pass %0d done at cycle %0d", pass, cycle);

            // each group's flops took floor((c-2)/4)+1 edges with sched_clk stopped
            foreach (offer_parity[i])
                if (offer_parity[i] >= 0)
                    offer_parity[i] ^= ((high_edges - 2) / 4 + 1) % 2;

            // ports and registers as before the shift
            sched_step();
            if (!add_pkt_ready || !add_noc_ready || rel_ready != 16'hffff || disp_valid != 0)
                fail($sformatf("ports changed across the shift (add ready %b %b, rel_ready %h, disp_valid %h)",
                               add_pkt_ready, add_noc_ready, rel_ready, disp_valid));
            read_status(data);
            if (data != 32'h1)
                fail($sformatf("STATUS read %h after the shift, expected ACTIVE only", data));
            for (int g = 0; g < NUM_GROUPS; g++) begin
                read_expect(REG_GROUP_MASK + 12'(4 * g), {16'h0, masks[g]},
                            $sformatf("GROUP_MASK[%0d] after the shift", g));
                read_expect(REG_GROUP_WEIGHT + 12'(4 * g), {28'h0, weights[g]},
                            $sformatf("GROUP_WEIGHT[%0d] after the shift", g));
            end
            check_counters();

            // traffic through every slice and return bus
            traffic_on = 1;
            sched_step(1500);
            traffic_on = 0;
            drain();
            check_counters();
        end

        // In the capture mode the resets act and end at their pins, so the
        // ports are ready two edges earlier.
        @(posedge test_clk);
        #(DRIVE_NS);
        test_mode    = 1'b1;
        bypass_edges = 2;
        sched_step(4);
        sched_reset_pulse();
        sched_step(2);
        wait_init();
        wait_active_settled();
        fabric_reset_pulse();
        fabric_step(L_FABRIC_EXIT);
        wait_active_settled();
        read_expect(REG_GROUP_MASK, 32'h0, "GROUP_MASK[0] after the fabric reset in the capture mode");
        traffic_on = 1;
        sched_step(600);
        traffic_on = 0;
        drain();
        check_stale_released();
        check_counters();
        @(posedge test_clk);
        #(DRIVE_NS);
        test_mode    = 1'b0;
        bypass_edges = 0;
        traffic_even = 0;
        ahb_read(REG_ID, data, waits);
        if (data != ID_VALUE)
            fail($sformatf("ID read %h after the shift passes", data));
    endtask

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------
    initial begin : watchdog
        wait (cycle > WATCHDOG_CYCLES);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
        $display("BENCH FAIL");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------
    generate
        for (genvar c = 0; c < NUM_CORES; c++) begin : gen_core
            initial begin
                wait (bench_ready);
                core_model(c);
            end
        end
    endgenerate

    initial begin : add_sources
        wait (bench_ready);
        fork
            add_source(PORT_PKT);
            add_source(PORT_NOC);
        join
    end

    initial begin : main
        bit random_start;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        ahb_lock = new(1);
        for (int c = 0; c < NUM_CORES; c++) begin
            core_holding[c]        = 0;
            core_stale_hold[c]     = 0;
            core_releasing[c]      = 0;
            core_adds_open[c]      = 0;
            core_inject_release[c] = 0;
            core_hold_forever[c]   = 0;
            core_offer_cycle[c]    = 0;
            core_release_cycle[c]  = 0;
            core_releases[c]       = 0;
        end
        cores_set(CORE_RANDOM, 80, 0, 4, 0);
        model = new();
        bench_ready = 1;
        random_start = (test_name == "reset_min");
        $display("test %s, seed %0d, sched_clk period %0.4f ns", test_name, seed, sched_period_ns);
        bench_start(random_start);

        case (test_name)
            "workload":  test_workload(0);
            "weight0":   test_workload(1);
            "latency":   test_latency();
            "same_flow": test_same_flow();
            "groups":    test_groups();
            "ahb":       test_ahb();
            "resets":    test_resets();
            "reset_min": test_reset_min();
            "full":      test_full();
            "shift":     test_shift_modes();
            "retry":     begin
                             test_retry();
                             test_starve();
                         end
            "sustained": test_sustained();
            default:     fail($sformatf("unknown test %s", test_name));
        endcase

        if (!init_checked)
            fail("initialization time was never measured");
        errors += model.errors;
        $display("cycles %0d, events dispatched %0d, errors %0d", cycle, model.dispatched_total, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
