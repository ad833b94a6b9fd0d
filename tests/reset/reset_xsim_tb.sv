// ============================================================================
// reset_xsim_tb.sv   Control outputs known after each reset, from X
// ============================================================================

`timescale 1ns/10ps

module reset_xsim_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    localparam SCHED_HALF    = 3.90625;
    localparam FABRIC_HALF   = 5.0;
    localparam TEST_HALF     = 5.0;
    localparam SCHED_MIN     = 4;
    localparam FABRIC_MIN    = 4;
    localparam TEST_MIN      = 4;
    localparam INIT_LIMIT    = 2000;
    localparam SETTLE_CYCLES = 16;

    // ------------------------------------------------------------------------
    // Block
    // ------------------------------------------------------------------------
    reg           sched_clk    = 1'b0;
    reg           sched_rst_n  = 1'b1;
    reg           fabric_clk   = 1'b0;
    reg           fabric_rst_n = 1'b1;
    reg           test_clk     = 1'b0;
    reg           test_rst_n   = 1'b1;

    wire          add_pkt_ready;
    wire          add_noc_ready;
    wire [15:0]   disp_valid;
    wire [1535:0] disp_data;
    wire [15:0]   rel_ready;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire [31:0]   ahb_hrdata;
    wire [15:0]   scan_out;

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
        .test_mode     (1'b0),
        .test_shift    (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // The three clocks start at different phases, since they are
    // asynchronous to one another.
    initial begin
        #1.3;
        forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
    end

    initial begin
        #2.9;
        forever #(TEST_HALF) test_clk = ~test_clk;
    end

    always #(SCHED_HALF) sched_clk = ~sched_clk;

    // ------------------------------------------------------------------------
    // Port checks
    // ------------------------------------------------------------------------
    integer failures = 0;

    task automatic show_ports(input string label);
        $display("%-24s add_pkt_ready %b  add_noc_ready %b  disp_valid %h  rel_ready %h  ahb_hreadyout %b  ahb_hresp %b  scan_out %h",
                 label, add_pkt_ready, add_noc_ready, disp_valid, rel_ready, ahb_hreadyout, ahb_hresp, scan_out);
    endtask

    // scan_out is printed but not judged: outside shift it shows the last
    // flop of its chain, which may hold SRAM read data that no reset sets.
    task automatic check_known(input string label);
        string unknown;
        show_ports(label);
        unknown = "";
        if ($isunknown(add_pkt_ready))
            unknown = {unknown, " add_pkt_ready"};
        if ($isunknown(add_noc_ready))
            unknown = {unknown, " add_noc_ready"};
        for (int c = 0; c < 16; c++) begin
            if ($isunknown(disp_valid[c]))
                unknown = {unknown, $sformatf(" disp_valid[%0d]", c)};
            if ($isunknown(rel_ready[c]))
                unknown = {unknown, $sformatf(" rel_ready[%0d]", c)};
        end
        if ($isunknown(ahb_hreadyout))
            unknown = {unknown, " ahb_hreadyout"};
        if ($isunknown(ahb_hresp))
            unknown = {unknown, " ahb_hresp"};
        if (unknown != "") begin
            $error("reset_xsim_tb: %s: X or Z on%s", label, unknown);
            failures = failures + 1;
        end
    endtask

    // Port states while a reset is asserted, from the reset table of the
    // interface
    task automatic check_sched_in_reset(input string label);
        show_ports(label);
        if (add_pkt_ready !== 1'b0 || add_noc_ready !== 1'b0 || disp_valid !== 16'd0 || rel_ready !== 16'd0) begin
            $error("reset_xsim_tb: %s: a ready or valid is not 0 in the scheduler reset", label);
            failures = failures + 1;
        end
    endtask

    task automatic check_fabric_in_reset(input string label);
        show_ports(label);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
            $error("reset_xsim_tb: %s: ahb_hreadyout or ahb_hresp not at its reset value", label);
            failures = failures + 1;
        end
    endtask

    // The add and release ports become ready once the slices have
    // initialized after a scheduler reset.
    task automatic wait_ready(input string label);
        integer cycles;
        integer pkt_at;
        integer noc_at;
        integer rel_at;
        cycles = 0;
        pkt_at = -1;
        noc_at = -1;
        rel_at = -1;
        while ((pkt_at < 0 || noc_at < 0 || rel_at < 0) && cycles < INIT_LIMIT) begin
            @(posedge sched_clk);
            cycles = cycles + 1;
            #0.5;
            if (pkt_at < 0 && add_pkt_ready === 1'b1)
                pkt_at = cycles;
            if (noc_at < 0 && add_noc_ready === 1'b1)
                noc_at = cycles;
            if (rel_at < 0 && rel_ready === 16'hffff)
                rel_at = cycles;
        end
        $display("%-24s first sched_clk edge with ready: add_pkt %0d  add_noc %0d  rel (all cores) %0d",
                 label, pkt_at, noc_at, rel_at);
        if (rel_at >= 0 && pkt_at >= 0 && rel_at < pkt_at)
            $display("%-24s note: rel_ready rose %0d cycles before the add ports", label, pkt_at - rel_at);
        if (pkt_at < 0 || noc_at < 0 || rel_at < 0) begin
            $error("reset_xsim_tb: %s: add or release ports not ready %0d cycles after the reset", label, INIT_LIMIT);
            failures = failures + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset pulses at the minimum lengths
    // ------------------------------------------------------------------------
    // Each edge of a reset is placed at a falling edge of its own clock,
    // away from the rising edges of its domain.
    task automatic sched_reset;
        @(negedge sched_clk);
        sched_rst_n = 1'b0;
        #1;
        check_sched_in_reset("in sched_rst_n");
        repeat (SCHED_MIN) @(negedge sched_clk);
        sched_rst_n = 1'b1;
    endtask

    task automatic fabric_reset;
        @(negedge fabric_clk);
        fabric_rst_n = 1'b0;
        #1;
        check_fabric_in_reset("in fabric_rst_n");
        // Four fabric cycles also cover the four scheduler cycles.
        repeat (FABRIC_MIN) @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
    endtask

    task automatic test_reset;
        @(negedge test_clk);
        test_rst_n = 1'b0;
        repeat (TEST_MIN) @(negedge test_clk);
        test_rst_n = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        // Every register is X until its reset
        repeat (8) @(posedge sched_clk);
        show_ports("from X, before reset");

        // All three resets from X
        fork
            sched_reset();
            fabric_reset();
            test_reset();
        join
        wait_ready("after all resets");
        repeat (SETTLE_CYCLES) @(posedge fabric_clk);
        #1;
        check_known("after all resets");

        // Each reset alone
        sched_reset();
        wait_ready("after sched_rst_n");
        repeat (SETTLE_CYCLES) @(posedge sched_clk);
        #1;
        check_known("after sched_rst_n");

        fabric_reset();
        repeat (SETTLE_CYCLES) @(posedge fabric_clk);
        #1;
        check_known("after fabric_rst_n");

        test_reset();
        repeat (SETTLE_CYCLES) @(posedge test_clk);
        #1;
        check_known("after test_rst_n");

        if (failures == 0)
            $display("RESET XSIM PASS: outputs known after each reset");
        else
            $error("RESET XSIM FAIL: %0d failures", failures);
        $finish;
    end

endmodule
