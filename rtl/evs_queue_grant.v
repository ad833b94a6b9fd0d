// ============================================================================
// evs_queue_grant.v   Enqueue grant among the slices
// ============================================================================

module evs_queue_grant #(
    parameter NUM_SLICES = 4
) (
    input  wire [NUM_SLICES-1:0]   first,
    input  wire [15:0]             core_full,
    input  wire [NUM_SLICES-1:0]   enq_valid,
    input  wire [4*NUM_SLICES-1:0] enq_core,
    output reg  [NUM_SLICES-1:0]   enq_grant,
    output reg  [15:0]             core_grant,
    output reg  [8*NUM_SLICES-1:0] sram_grant
);

    // ------------------------------------------------------------------------
    // Priority
    // ------------------------------------------------------------------------
    // Slice t is ahead of slice s when the first slice lies in (s, t].
    reg [NUM_SLICES*NUM_SLICES-1:0] ahead;
    integer                         s;
    integer                         t;
    integer                         p;

    always @(*) begin
        for (s = 0; s < NUM_SLICES; s = s + 1) begin
            for (t = 0; t < NUM_SLICES; t = t + 1) begin
                ahead[NUM_SLICES*t + s] = 1'b0;
                for (p = 1; p < NUM_SLICES; p = p + 1) begin
                    if (t != s && p <= (t - s + NUM_SLICES) % NUM_SLICES) begin
                        ahead[NUM_SLICES*t + s] = ahead[NUM_SLICES*t + s] | first[(s + p) % NUM_SLICES];
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Grants
    // ------------------------------------------------------------------------
    // A bid is a request whose core has room. The highest-priority bid to an
    // SRAM always wins, so a slice is blocked by any bid ahead of it on the
    // same SRAM, and no grant waits on another grant. The per-SRAM and
    // per-core forms repeat the slice grant with the room of one SRAM, so that
    // they need no 16-way select of the core.
    reg [NUM_SLICES-1:0]   bid;
    reg [8*NUM_SLICES-1:0] sram_bid;
    reg                    blocked;
    integer                k;
    integer                c;

    always @(*) begin
        for (s = 0; s < NUM_SLICES; s = s + 1) begin
            bid[s] = enq_valid[s] & ~core_full[enq_core[4*s +: 4]];
            for (k = 0; k < 8; k = k + 1) begin
                sram_bid[NUM_SLICES*k + s] = enq_valid[s] & (enq_core[4*s+1 +: 3] == k[2:0])
                                           & ~(enq_core[4*s] ? core_full[2*k+1] : core_full[2*k]);
            end
        end

        for (s = 0; s < NUM_SLICES; s = s + 1) begin
            blocked = 1'b0;
            for (t = 0; t < NUM_SLICES; t = t + 1) begin
                blocked = blocked | (ahead[NUM_SLICES*t + s] & bid[t] & (enq_core[4*t+1 +: 3] == enq_core[4*s+1 +: 3]));
            end
            enq_grant[s] = bid[s] & ~blocked;
        end

        for (k = 0; k < 8; k = k + 1) begin
            for (s = 0; s < NUM_SLICES; s = s + 1) begin
                blocked = 1'b0;
                for (t = 0; t < NUM_SLICES; t = t + 1) begin
                    blocked = blocked | (ahead[NUM_SLICES*t + s] & sram_bid[NUM_SLICES*k + t]);
                end
                sram_grant[NUM_SLICES*k + s] = sram_bid[NUM_SLICES*k + s] & ~blocked;
            end
        end

        for (c = 0; c < 16; c = c + 1) begin
            core_grant[c] = 1'b0;
            for (s = 0; s < NUM_SLICES; s = s + 1) begin
                core_grant[c] = core_grant[c] | (sram_grant[NUM_SLICES*(c/2) + s] & (enq_core[4*s] == c[0]));
            end
        end
    end

endmodule
