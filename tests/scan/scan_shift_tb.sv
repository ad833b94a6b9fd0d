// ============================================================================
// scan_shift_tb.sv   Shift, capture and shift again through every chain
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    localparam CHAINS       = 16;
    localparam GROUPS       = 4;
    localparam MAX_SHIFTS   = 8192;
    localparam TAIL         = 64;
    localparam TEST_HALF    = 5.0;
    localparam SCHED_HALF   = 3.90625;
    localparam FABRIC_HALF  = 5.0;
    localparam STOP_LIMIT   = 32;
    localparam SCHED_PULSES = 3;
    localparam FABRIC_PULSES = 2;

    // ------------------------------------------------------------------------
    // Block
    // ------------------------------------------------------------------------
    reg           sched_clk    = 1'b0;
    reg           sched_rst_n  = 1'b1;
    reg           fabric_clk   = 1'b0;
    reg           fabric_rst_n = 1'b1;
    reg           test_clk     = 1'b0;
    reg           test_rst_n   = 1'b0;
    reg           test_mode    = 1'b1;
    reg           test_shift   = 1'b0;
    reg           scan_en      = 1'b1;
    reg  [15:0]   scan_in      = 16'd0;
    wire [15:0]   scan_out;

    wire          add_pkt_ready;
    wire          add_noc_ready;
    wire [15:0]   disp_valid;
    wire [1535:0] disp_data;
    wire [15:0]   rel_ready;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire [31:0]   ahb_hrdata;

    gundi_evs dut (
        .sched_clk     (sched_clk),
        .sched_rst_n   (sched_rst_n),
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .test_clk      (test_clk),
        .test_rst_n    (test_rst_n),
        .add_pkt_valid (1'b0),
        .add_pkt_ready (add_pkt_ready),
        .add_pkt_word  (64'd0),
        .add_pkt_tag   (32'd0),
        .add_pkt_group (4'd0),
        .add_pkt_type  (2'd0),
        .add_noc_valid (1'b0),
        .add_noc_ready (add_noc_ready),
        .add_noc_word  (64'd0),
        .add_noc_tag   (32'd0),
        .add_noc_group (4'd0),
        .add_noc_type  (2'd0),
        .disp_valid    (disp_valid),
        .disp_ready    (16'd0),
        .disp_data     (disp_data),
        .rel_valid     (16'd0),
        .rel_ready     (rel_ready),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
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
    // Group clocks at the mux outputs
    // ------------------------------------------------------------------------
    wire [3:0] group_sched;
    wire [3:0] group_fabric;
    wire [3:0] shift_clock;
    wire       shift_select;

    assign group_sched[0]  = dut.\gen_group_clock[0].u_mux_sched.u_cell .X;
    assign group_sched[1]  = dut.\gen_group_clock[1].u_mux_sched.u_cell .X;
    assign group_sched[2]  = dut.\gen_group_clock[2].u_mux_sched.u_cell .X;
    assign group_sched[3]  = dut.\gen_group_clock[3].u_mux_sched.u_cell .X;
    assign group_fabric[0] = dut.\gen_group_clock[0].u_mux_fabric.u_cell .X;
    assign group_fabric[1] = dut.\gen_group_clock[1].u_mux_fabric.u_cell .X;
    assign group_fabric[2] = dut.\gen_group_clock[2].u_mux_fabric.u_cell .X;
    assign group_fabric[3] = dut.\gen_group_clock[3].u_mux_fabric.u_cell .X;
    assign shift_clock[0]  = dut.\gen_group_clock[0].u_mux_sched.u_cell .A1;
    assign shift_clock[1]  = dut.\gen_group_clock[1].u_mux_sched.u_cell .A1;
    assign shift_clock[2]  = dut.\gen_group_clock[2].u_mux_sched.u_cell .A1;
    assign shift_clock[3]  = dut.\gen_group_clock[3].u_mux_sched.u_cell .A1;
    assign shift_select    = dut.\gen_group_clock[0].u_mux_sched.u_cell .S;

    // ------------------------------------------------------------------------
    // Edge counts and chain data
    // ------------------------------------------------------------------------
    integer sched_edges  [GROUPS];
    integer fabric_edges [GROUPS];
    integer position     [GROUPS];
    integer first_rise   [GROUPS];
    integer shift_start;
    bit     shifting;
    integer high_edges;
    integer failures;
    string  first_failure;

    task automatic report(input string message);
        $error("scan_shift_tb: %s", message);
        if (failures == 0)
            first_failure = message;
        failures = failures + 1;
    endtask

    bit   [MAX_SHIFTS-1:0] in_bits    [CHAINS];
    logic [MAX_SHIFTS-1:0] out_bits   [CHAINS];
    integer                first_seen [CHAINS];
    integer                length     [CHAINS];

    initial begin
        for (int g = 0; g < GROUPS; g++) begin
            sched_edges[g]  = 0;
            fabric_edges[g] = 0;
            position[g]     = 0;
        end
        shifting    = 1'b0;
        high_edges  = 0;
        shift_start = -1;
        failures    = 0;
    end

    // The tester samples scan_out and changes scan_in where the clock of
    // the group falls, so both are done on that edge here.
    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : gen_monitor
            always @(posedge group_sched[g]) begin
                if (shifting && first_rise[g] < 0)
                    first_rise[g] = high_edges;
                sched_edges[g] = sched_edges[g] + 1;
            end

            always @(posedge group_fabric[g])
                fabric_edges[g] = fabric_edges[g] + 1;

            always @(negedge group_sched[g]) begin
                if (shifting) begin
                    if (position[g] >= MAX_SHIFTS - 1)
                        $fatal(1, "scan_shift_tb: group %0d shifted more than %0d bits", g, MAX_SHIFTS - 1);
                    for (int i = 0; i < 4; i++) begin
                        out_bits[4*g+i][position[g]] = scan_out[4*g+i];
                        if (first_seen[4*g+i] < 0 && ^scan_out[4*g+i] !== 1'bx)
                            first_seen[4*g+i] = position[g];
                    end
                    position[g] = position[g] + 1;
                    for (int i = 0; i < 4; i++)
                        scan_in[4*g+i] = in_bits[4*g+i][position[g]];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Clock tasks
    // ------------------------------------------------------------------------
    task automatic test_cycles(input integer count);
        repeat (count) begin
            #(TEST_HALF);
            test_clk = 1'b1;
            if (test_shift)
                high_edges = high_edges + 1;
            #(TEST_HALF);
            test_clk = 1'b0;
        end
    endtask

    task automatic capture_pulses;
        repeat (SCHED_PULSES) begin
            #(SCHED_HALF);
            sched_clk = 1'b1;
            #(SCHED_HALF);
            sched_clk = 1'b0;
        end
        repeat (FABRIC_PULSES) begin
            #(FABRIC_HALF);
            fabric_clk = 1'b1;
            #(FABRIC_HALF);
            fabric_clk = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Window of shifting
    // ------------------------------------------------------------------------
    bit [31:0] seed;
    integer    window_sched  [GROUPS];
    integer    window_fabric [GROUPS];

    // Patterns from a 32-bit xorshift, so that every simulator draws the
    // same bits for one seed
    function automatic bit next_bit;
        seed = seed ^ (seed << 13);
        seed = seed ^ (seed >> 17);
        seed = seed ^ (seed << 5);
        return seed[16];
    endfunction

    task automatic start_window;
        for (int k = 0; k < CHAINS; k++) begin
            for (int j = 0; j < MAX_SHIFTS; j++)
                in_bits[k][j] = next_bit();
            out_bits[k]   = {MAX_SHIFTS{1'bx}};
            first_seen[k] = -1;
            scan_in[k]    = in_bits[k][0];
        end
        for (int i = 0; i < GROUPS; i++) begin
            position[i]      = 0;
            first_rise[i]    = -1;
            window_sched[i]  = sched_edges[i];
            window_fabric[i] = fabric_edges[i];
        end
        high_edges = 0;
        shifting   = 1'b1;
        #(TEST_HALF);
        test_shift = 1'b1;
    endtask

    // Every chain has given back its first bit and TAIL more
    function automatic bit chains_flushed;
        for (int k = 0; k < CHAINS; k++)
            if (first_seen[k] < 0 || position[k/4] < first_seen[k] + TAIL)
                return 1'b0;
        return 1'b1;
    endfunction

    // Stop test_clk low in the divider state that the residue of the high
    // time gives, lower test_shift while it is stopped, then run test_clk
    // until the muxes have switched back.
    task automatic stop_window(input integer window, input integer residue, input bit stopped);
        integer stop_cycles;
        integer expected;
        while (high_edges % 4 != residue)
            test_cycles(1);
        if (stopped) begin
            #(20 * TEST_HALF);
            $display("window %0d: test_clk stopped after %0d high edges, shift clocks %b",
                     window, high_edges, shift_clock);
        end
        test_shift = 1'b0;
        if (stopped)
            #(20 * TEST_HALF);
        stop_cycles = 0;
        while (shift_select !== 1'b0 && stop_cycles < STOP_LIMIT) begin
            test_cycles(1);
            stop_cycles = stop_cycles + 1;
        end
        test_cycles(2);
        shifting = 1'b0;
        if (shift_select !== 1'b0) begin
            report($sformatf("window %0d: clock muxes not switched back %0d test_clk cycles after test_shift fell",
                   window, STOP_LIMIT));
        end

        // First edges at a fixed count of test_clk edges, 10 ns apart
        if (shift_start < 0)
            shift_start = first_rise[0] - 1;
        $display("window %0d: first rising edges at test_clk edges %0d %0d %0d %0d, shift start %0d cycles",
                 window, first_rise[0], first_rise[1], first_rise[2], first_rise[3], first_rise[0] - 1);
        for (int i = 0; i < GROUPS; i++) begin
            if (first_rise[i] != shift_start + 1 + i) begin
                report($sformatf("window %0d: group %0d rose first at test_clk edge %0d, expected %0d",
                       window, i, first_rise[i], shift_start + 1 + i));
            end
        end

        // The interface, section 9.2, gives every group floor((H+2)/4)
        // rising edges for H test_clk edges with test_shift high.
        expected = (high_edges + 2) / 4;
        for (int i = 0; i < GROUPS; i++) begin
            integer sched_count;
            integer fabric_count;
            sched_count  = sched_edges[i]  - window_sched[i];
            fabric_count = fabric_edges[i] - window_fabric[i];
            $display("window %0d: group %0d  high edges %5d  expected %5d  sched mux %5d  fabric mux %5d  switch back %0d cycles",
                     window, i, high_edges, expected, sched_count, fabric_count, stop_cycles);
            if (sched_count != expected || fabric_count != expected || position[i] != sched_count) begin
                report($sformatf("window %0d: group %0d made %0d (sched) and %0d (fabric) shift edges, schedule gives %0d",
                       window, i, sched_count, fabric_count, expected));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Chain checks
    // ------------------------------------------------------------------------
    task automatic find_lengths;
        for (int k = 0; k < CHAINS; k++) begin
            length[k] = first_seen[k] + 1;
            if (length[k] == 0) begin
                report($sformatf("chain %0d: no bit came back in %0d shifts", k, position[k/4]));
            end
        end
    endtask

    // After the chain is flushed, the bit seen at shift j went in at shift
    // j - length + 1.
    task automatic compare_window(input integer window);
        for (int k = 0; k < CHAINS; k++) begin
            int compared;
            compared = 0;
            if (length[k] == 0)
                continue;
            for (int j = length[k] - 1; j < position[k/4]; j++) begin
                if (out_bits[k][j] !== in_bits[k][j-length[k]+1]) begin
                    report($sformatf("window %0d: chain %0d: bit %0d of scan_in came out as %b, expected %b (shift %0d)",
                           window, k, j - length[k] + 1, out_bits[k][j], in_bits[k][j-length[k]+1], j + 1));
                    break;
                end
                compared = compared + 1;
            end
            if (compared < TAIL) begin
                report($sformatf("window %0d: chain %0d: only %0d bits compared", window, k, compared));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Capture between windows
    // ------------------------------------------------------------------------
    task automatic capture(input integer window);
        integer before_sched  [GROUPS];
        integer before_fabric [GROUPS];
        for (int i = 0; i < GROUPS; i++) begin
            before_sched[i]  = sched_edges[i];
            before_fabric[i] = fabric_edges[i];
        end
        scan_en = 1'b0;
        #(4 * TEST_HALF);
        capture_pulses();
        #(4 * TEST_HALF);
        scan_en = 1'b1;
        #(4 * TEST_HALF);
        for (int i = 0; i < GROUPS; i++) begin
            if (sched_edges[i] - before_sched[i] != SCHED_PULSES
                || fabric_edges[i] - before_fabric[i] != FABRIC_PULSES) begin
                report($sformatf("capture after window %0d: group %0d saw %0d sched and %0d fabric edges, %0d and %0d applied",
                       window, i, sched_edges[i] - before_sched[i], fabric_edges[i] - before_fabric[i],
                       SCHED_PULSES, FABRIC_PULSES));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer scan_flops;
    integer stitched [CHAINS];
    integer longest;
    integer total;
    string  lengths_arg;

    initial begin
        if (!$value$plusargs("seed=%d", seed) || seed == 0)
            seed = 32'h2545_f491;
        if (!$value$plusargs("scan_flops=%d", scan_flops))
            scan_flops = -1;
        for (int k = 0; k < CHAINS; k++)
            stitched[k] = -1;
        if ($value$plusargs("lengths=%s", lengths_arg)) begin
            int k;
            int value;
            k = 0;
            value = 0;
            for (int i = 0; i <= lengths_arg.len(); i++) begin
                if (i == lengths_arg.len() || lengths_arg[i] == ",") begin
                    if (k < CHAINS)
                        stitched[k] = value;
                    k++;
                    value = 0;
                end else begin
                    value = value * 10 + (lengths_arg[i] - "0");
                end
            end
        end

        // Test reset with every clock low, the other resets held high
        test_cycles(6);
        #(TEST_HALF);
        test_rst_n = 1'b1;
        test_cycles(4);

        // Window 0 flushes the chains from X and finds their lengths
        start_window();
        while (!chains_flushed() && position[0] < MAX_SHIFTS - 8)
            test_cycles(4);
        stop_window(0, 0, 1'b1);
        find_lengths();
        compare_window(0);

        longest = 0;
        total   = 0;
        for (int k = 0; k < CHAINS; k++) begin
            $display("chain %2d  group %0d  length %5d", k, k / 4, length[k]);
            total = total + length[k];
            if (length[k] > longest)
                longest = length[k];
            if (stitched[k] >= 0 && stitched[k] != length[k]) begin
                report($sformatf("chain %0d is %0d flops long, the stitch reported %0d", k, length[k], stitched[k]));
            end
        end
        $display("scan flops in chains %0d, in the netlist %0d", total, scan_flops);
        if (scan_flops >= 0 && total != scan_flops) begin
            report($sformatf("the chains hold %0d flops, the netlist %0d", total, scan_flops));
        end

        // Capture and shift again after a stop in each divider state
        for (int window = 1; window <= 4; window++) begin
            capture(window - 1);
            start_window();
            test_cycles(4 * (longest + TAIL));
            stop_window(window, window % 4, window < 4);
            compare_window(window);
        end

        if (failures == 0)
            $display("SCAN SHIFT PASS: 16 chains, %0d scan flops, 5 windows, 4 capture stops", total);
        else
            $error("SCAN SHIFT FAIL: %s (%0d failures)", first_failure, failures);
        $finish;
    end

endmodule
