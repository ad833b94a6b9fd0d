// ============================================================================
// evs_ref_model.sv   Reference model and scoreboard of Gundi-EVS
// ============================================================================

`timescale 1ns/1ps

package evs_ref_pkg;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------
    localparam int MAX_SLICES       = 5;
    localparam int NUM_CORES        = 16;
    localparam int NUM_GROUPS       = 16;
    localparam int SLICE_EVENTS     = 512;
    localparam int RESERVED_ENTRIES = 32;
    localparam int QUEUE_DEPTH      = 128;

    // The testbench finds the slice count of the design at its start,
    // because the parameter is sized from synthesis and not overridden.
    int num_slices = 4;

    // ------------------------------------------------------------------------
    // Timing parameters of the specification, section 9
    // ------------------------------------------------------------------------
    localparam int L_INIT             = 516;
    localparam int L_RELEASE_READY    = 3;
    localparam int L_ADD_DISPATCH     = 22;
    localparam int L_RELEASE_QUEUE    = 8;
    localparam int L_QUEUE_DISPATCH   = 13;
    localparam int L_RELEASE_DISPATCH = 21;
    localparam int L_RELEASE_BUSY     = 3;
    localparam int L_CFG_COPY         = 4;
    localparam int L_ACTIVE_FALL      = 3;
    localparam int L_FABRIC_EXIT      = 3;
    localparam int W_READ             = 0;
    localparam int W_COUNTER          = 6;
    localparam int L_SHIFT_STOP       = 8;

    // Depth falls after which a waiting group picks with the limit set aside
    localparam int GUARD_FALLS = 16;

    // Minimum reset lengths in cycles of the named clocks
    localparam int SCHED_RESET_CYCLES  = 4;
    localparam int FABRIC_RESET_CYCLES = 4;
    localparam int TEST_RESET_CYCLES   = 4;

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam logic [11:0] REG_ID                    = 12'h000;
    localparam logic [11:0] REG_STATUS                = 12'h004;
    localparam logic [11:0] REG_GROUP_MASK            = 12'h040;
    localparam logic [11:0] REG_GROUP_WEIGHT          = 12'h080;
    localparam logic [11:0] REG_ADD_PKT_COUNT         = 12'h100;
    localparam logic [11:0] REG_ADD_NOC_COUNT         = 12'h104;
    localparam logic [11:0] REG_ADD_DROP_COUNT        = 12'h108;
    localparam logic [11:0] REG_RELEASE_COUNT         = 12'h10C;
    localparam logic [11:0] REG_RELEASE_DISCARD_COUNT = 12'h110;
    localparam logic [11:0] REG_WAIT_COUNT            = 12'h114;
    localparam logic [11:0] REG_SLICE_OP_COUNT        = 12'h120;
    localparam logic [11:0] REG_DISPATCH_COUNT        = 12'h140;

    localparam logic [31:0] ID_VALUE       = 32'h4556_5301;
    localparam logic [3:0]  WEIGHT_RESET   = 4'd15;
    localparam int          STATUS_ACTIVE  = 0;
    localparam int          STATUS_COPY    = 1;

    localparam int PORT_PKT = 0;
    localparam int PORT_NOC = 1;

    localparam logic [1:0] TYPE_ATOMIC   = 2'd0;
    localparam logic [1:0] TYPE_PARALLEL = 2'd1;

    // ------------------------------------------------------------------------
    // Tag hash
    // ------------------------------------------------------------------------
    function automatic logic [15:0] tag_fold(input logic [31:0] tag);
        return tag[31:16] ^ tag[15:0];
    endfunction

    function automatic int tag_context(input logic [31:0] tag);
        logic [15:0] h;
        h = tag_fold(tag);
        return int'(h[8:0] ^ {2'b00, h[15:9]});
    endfunction

    function automatic int tag_slice(input logic [31:0] tag);
        logic [15:0] h;
        logic [7:0]  sel;
        h   = tag_fold(tag);
        sel = h[15:8] ^ {h[0], h[7:1]};
        return int'(sel) % num_slices;
    endfunction

    function automatic int flow_key(input logic [31:0] tag);
        return tag_slice(tag) * SLICE_EVENTS + tag_context(tag);
    endfunction

    // Tag with the given slice and context index. The variant selects one of
    // the folds that map there, and the high half scrambles the tag itself.
    function automatic logic [31:0] tag_for(input int slice, input int context_index,
                                            input int variant, input logic [15:0] high);
        logic [15:0] h;
        logic [7:0]  sel;
        int          found;
        found = 0;
        for (int top = 0; top < 128; top++) begin
            h[15:9] = top[6:0];
            h[8:0]  = context_index[8:0] ^ {2'b00, top[6:0]};
            sel     = h[15:8] ^ {h[0], h[7:1]};
            if (int'(sel) % num_slices == slice) begin
                if (found == variant % 16)
                    return {high, high ^ h};
                found++;
            end
        end
        return {high, high ^ h};
    endfunction

    // Tag whose slice selector has the given value, for any slice count
    function automatic logic [31:0] tag_with_selector(input int selector, input logic [15:0] high);
        logic [15:0] h;
        logic [7:0]  sel;
        for (int value = 0; value < 65536; value++) begin
            h   = value[15:0];
            sel = h[15:8] ^ {h[0], h[7:1]};
            if (int'(sel) == selector)
                return {high, high ^ h};
        end
        return 0;
    endfunction

    // Work word carrying the event number and a check of number and tag
    function automatic logic [63:0] word_for(input int unsigned id, input logic [31:0] tag);
        logic [39:0] check;
        check = {id[15:0], id[23:0]} ^ {tag[7:0], tag} ^ 40'h5A_C3A5_0F96;
        return {id[23:0], check};
    endfunction

    function automatic int unsigned word_id(input logic [63:0] word);
        return int'(word[63:40]);
    endfunction

    // ------------------------------------------------------------------------
    // Event record
    // ------------------------------------------------------------------------
    typedef struct {
        int unsigned id;
        logic [63:0] word;
        logic [31:0] tag;
        logic [3:0]  group;
        logic [1:0]  kind;
        int          port;
        longint      add_cycle;
        longint      port_seq;
    } evs_event_t;

    typedef struct {
        longint      from_cycle;
        logic [15:0] mask;
    } mask_epoch_t;

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------
    class evs_ref_model;

        // events accepted and not yet offered, by event number
        evs_event_t  pending[int unsigned];

        // atomic events of each flow and port in transfer order
        int unsigned flow_order[int][$];

        // flow holder and time of its last release
        int          flow_holder[int];
        longint      flow_released[int];

        // per core: event offered or held, and the event record
        bit          core_busy[NUM_CORES];
        bit          core_stale[NUM_CORES];
        evs_event_t  core_event[NUM_CORES];
        longint      core_offer_cycle[NUM_CORES];

        // parallel order per core, slice, group and port
        longint      parallel_last[int];

        // mask history of each group
        mask_epoch_t mask_history[NUM_GROUPS][$];
        logic [15:0] mask_fabric[NUM_GROUPS];
        logic [3:0]  weight_fabric[NUM_GROUPS];

        // predicted counters
        longint unsigned count_add_pkt;
        longint unsigned count_add_noc;
        longint unsigned count_add_drop;
        longint unsigned count_release;
        longint unsigned count_discard;
        longint unsigned count_dispatch[NUM_CORES];
        longint unsigned count_atomic_release[MAX_SLICES];
        longint unsigned count_slice_add[MAX_SLICES];
        longint unsigned count_slice_dispatch[MAX_SLICES];

        longint      port_seq[2];
        int unsigned errors;
        int unsigned dispatched_total;
        int unsigned accepted_total;

        function new();
            errors = 0;
            dispatched_total = 0;
            accepted_total = 0;
            port_seq[0] = 0;
            port_seq[1] = 0;
            for (int g = 0; g < NUM_GROUPS; g++) begin
                mask_fabric[g]   = 16'h0000;
                weight_fabric[g] = WEIGHT_RESET;
            end
            sched_reset(0);
            for (int c = 0; c < NUM_CORES; c++)
                core_stale[c] = 0;
        endfunction

        function void fail(input string message);
            errors++;
            $error("scoreboard: %s", message);
        endfunction

        // --------------------------------------------------------------------
        // Configuration
        // --------------------------------------------------------------------
        // A written mask may be used from the write on. The previous mask
        // stays possible until the copy is seen to have landed.
        function void mask_written(input int group, input logic [15:0] mask, input longint cycle);
            mask_fabric[group] = mask;
            mask_history[group].push_back('{cycle, mask});
        endfunction

        function void weight_written(input int group, input logic [3:0] weight);
            weight_fabric[group] = weight;
        endfunction

        // The last written masks are in effect in every slice
        function void config_settled(input longint cycle);
            for (int g = 0; g < NUM_GROUPS; g++) begin
                mask_history[g].delete();
                mask_history[g].push_back('{cycle, mask_fabric[g]});
            end
        endfunction

        // A scheduler reset clears the scheduler copy to every core eligible
        function void sched_config_reset(input longint cycle);
            for (int g = 0; g < NUM_GROUPS; g++)
                mask_history[g].push_back('{cycle, 16'h0000});
        endfunction

        function void fabric_reset(input longint cycle);
            for (int g = 0; g < NUM_GROUPS; g++) begin
                mask_fabric[g]   = 16'h0000;
                weight_fabric[g] = WEIGHT_RESET;
                mask_history[g].push_back('{cycle, 16'h0000});
            end
        endfunction

        function bit core_allowed(input int group, input int core, input longint from_cycle);
            int last;
            last = 0;
            for (int i = 0; i < mask_history[group].size(); i++)
                if (mask_history[group][i].from_cycle <= from_cycle)
                    last = i;
            for (int i = last; i < mask_history[group].size(); i++) begin
                if (mask_history[group][i].mask == 16'h0000)
                    return 1;
                if (mask_history[group][i].mask[core])
                    return 1;
            end
            return 0;
        endfunction

        // --------------------------------------------------------------------
        // Add transfer
        // --------------------------------------------------------------------
        function void add(input evs_event_t ev, input longint cycle);
            int key;
            int slice;
            ev.add_cycle = cycle;
            ev.port_seq  = port_seq[ev.port];
            port_seq[ev.port]++;
            if (ev.port == PORT_PKT)
                count_add_pkt++;
            else
                count_add_noc++;
            if (ev.kind[1]) begin
                count_add_drop++;
                return;
            end
            slice = tag_slice(ev.tag);
            count_slice_add[slice]++;
            accepted_total++;
            if (pending.exists(ev.id))
                fail($sformatf("event %0d added twice", ev.id));
            pending[ev.id] = ev;
            if (ev.kind == TYPE_ATOMIC) begin
                key = flow_key(ev.tag) * 2 + ev.port;
                flow_order[key].push_back(ev.id);
            end
        endfunction

        // --------------------------------------------------------------------
        // Offer: disp_valid rises with a new event on a core
        // --------------------------------------------------------------------
        function void offer(input int core, input logic [95:0] data, input longint cycle);
            int unsigned id;
            evs_event_t  ev;
            int          key;
            int          order_key;
            int          slice;
            id = word_id(data[63:0]);
            if (core_busy[core])
                fail($sformatf("core %0d offered event %0d while it holds event %0d",
                               core, id, core_event[core].id));
            if (!pending.exists(id)) begin
                fail($sformatf("core %0d offered unknown or repeated event %0d (data %h)", core, id, data));
                return;
            end
            ev = pending[id];
            pending.delete(id);
            if (data[63:0] != ev.word || data[95:64] != ev.tag)
                fail($sformatf("core %0d event %0d data %h, expected %h", core, id, data, {ev.tag, ev.word}));
            if (!core_allowed(ev.group, core, ev.add_cycle))
                fail($sformatf("core %0d is not eligible for event %0d of group %0d", core, id, ev.group));
            slice = tag_slice(ev.tag);
            count_slice_dispatch[slice]++;
            if (ev.kind == TYPE_ATOMIC) begin
                key       = flow_key(ev.tag);
                order_key = key * 2 + ev.port;
                if (flow_holder.exists(key))
                    fail($sformatf("flow %0d.%0d of event %0d offered to core %0d while core %0d holds it",
                                   slice, key % SLICE_EVENTS, id, core, flow_holder[key]));
                if (flow_released.exists(key) && flow_released[key] >= cycle)
                    fail($sformatf("flow %0d.%0d offered to core %0d in the cycle of its release",
                                   slice, key % SLICE_EVENTS, core));
                if (flow_order[order_key].size() == 0 || flow_order[order_key][0] != id)
                    fail($sformatf("flow %0d.%0d event %0d out of order on port %0d (expected %0d)",
                                   slice, key % SLICE_EVENTS, id, ev.port,
                                   flow_order[order_key].size() ? flow_order[order_key][0] : -1));
                foreach (flow_order[order_key][i])
                    if (flow_order[order_key][i] == id) begin
                        flow_order[order_key].delete(i);
                        break;
                    end
                flow_holder[key] = core;
            end else begin
                order_key = ((core * MAX_SLICES + slice) * NUM_GROUPS + ev.group) * 2 + ev.port;
                if (parallel_last.exists(order_key) && parallel_last[order_key] > ev.port_seq)
                    fail($sformatf("core %0d parallel event %0d of group %0d overtook an earlier one",
                                   core, id, ev.group));
                parallel_last[order_key] = ev.port_seq;
            end
            core_busy[core]        = 1;
            core_event[core]       = ev;
            core_offer_cycle[core] = cycle;
            dispatched_total++;
        endfunction

        // Dispatch transfer of the offered event
        function void take(input int core);
            count_dispatch[core]++;
        endfunction

        // --------------------------------------------------------------------
        // Release transfer
        // --------------------------------------------------------------------
        function void release_event(input int core, input longint cycle, input bit taken);
            int key;
            if (!taken) begin
                count_discard++;
                if (core_stale[core])
                    core_stale[core] = 0;
                return;
            end
            if (!core_busy[core]) begin
                fail($sformatf("core %0d released with no event", core));
                return;
            end
            count_release++;
            if (core_event[core].kind == TYPE_ATOMIC) begin
                key = flow_key(core_event[core].tag);
                count_atomic_release[tag_slice(core_event[core].tag)]++;
                flow_holder.delete(key);
                flow_released[key] = cycle;
            end
            core_busy[core] = 0;
        endfunction

        // --------------------------------------------------------------------
        // Scheduler reset: every event in the block is lost
        // --------------------------------------------------------------------
        function void sched_reset(input longint cycle);
            pending.delete();
            flow_order.delete();
            flow_holder.delete();
            flow_released.delete();
            parallel_last.delete();
            count_add_pkt  = 0;
            count_add_noc  = 0;
            count_add_drop = 0;
            count_release  = 0;
            count_discard  = 0;
            for (int c = 0; c < NUM_CORES; c++) begin
                count_dispatch[c] = 0;
                core_busy[c]      = 0;
            end
            for (int s = 0; s < MAX_SLICES; s++) begin
                count_atomic_release[s] = 0;
                count_slice_add[s]      = 0;
                count_slice_dispatch[s] = 0;
            end
            sched_config_reset(cycle);
        endfunction

        // A core that took an event before a scheduler reset still holds it
        function void mark_stale(input int core);
            core_stale[core] = 1;
        endfunction

        function int outstanding();
            return pending.num();
        endfunction

        function int busy_cores();
            int n;
            n = 0;
            for (int c = 0; c < NUM_CORES; c++)
                n += core_busy[c];
            return n;
        endfunction

        function longint unsigned dispatch_sum();
            longint unsigned n;
            n = 0;
            for (int c = 0; c < NUM_CORES; c++)
                n += count_dispatch[c];
            return n;
        endfunction

        function longint unsigned slice_op_floor(input int slice);
            return count_slice_add[slice] + count_atomic_release[slice] + count_slice_dispatch[slice];
        endfunction

        // Events still held by the block
        function void report_pending(input int limit);
            int n;
            n = 0;
            foreach (pending[id]) begin
                if (n < limit)
                    $display("  pending event %0d tag %h group %0d type %0d port %0d added in cycle %0d",
                             id, pending[id].tag, pending[id].group, pending[id].kind,
                             pending[id].port, pending[id].add_cycle);
                n++;
            end
        endfunction

    endclass

endpackage
