// ============================================================================
// evs_config_bank.v   Core masks and group weights of four groups
// ============================================================================

module evs_config_bank #(
    parameter BANK = 0
) (
    input  wire        clk,
    input  wire        rst_n,

    // register access from the fabric interface
    input  wire        bank_wr,
    input  wire [5:0]  bank_addr,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0] bank_wdata,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        bank_snap,
    output wire [31:0] bank_rdata,

    // snapshot towards the scheduler domain
    output reg  [63:0] snap_mask,
    output reg  [15:0] snap_weight
);

    // ------------------------------------------------------------------------
    // Addresses
    // ------------------------------------------------------------------------
    // bank_addr is word address bits 7:2 of the AHB address phase, and
    // bank_wr is the data phase that follows it. Group g of this bank is
    // GROUP_MASK[4*BANK+g] at {2'b01, BANK, g} and GROUP_WEIGHT[4*BANK+g]
    // at {2'b10, BANK, g}.
    localparam [1:0] SPACE_MASK   = 2'b01;
    localparam [1:0] SPACE_WEIGHT = 2'b10;
    localparam [1:0] BANK_INDEX   = BANK;

    reg [5:0] write_addr;

    // Address of the data phase, held for the write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_addr <= 6'd0;
        else
            write_addr <= bank_addr;
    end

    // ------------------------------------------------------------------------
    // Master registers
    // ------------------------------------------------------------------------
    reg  [63:0] mask;
    reg  [15:0] weight;
    wire [63:0] mask_next;
    wire [15:0] weight_next;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_group
            wire [1:0] group_index = g;
            wire       write_mask;
            wire       write_weight;

            assign write_mask   = bank_wr & (write_addr == {SPACE_MASK, BANK_INDEX, group_index});
            assign write_weight = bank_wr & (write_addr == {SPACE_WEIGHT, BANK_INDEX, group_index});

            assign mask_next[16*g +: 16]  = write_mask ? bank_wdata[15:0] : mask[16*g +: 16];
            assign weight_next[4*g +: 4]  = write_weight ? bank_wdata[3:0] : weight[4*g +: 4];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask   <= 64'd0;
            weight <= 16'hffff;
        end else begin
            mask   <= mask_next;
            weight <= weight_next;
        end
    end

    // ------------------------------------------------------------------------
    // Snapshot
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_mask   <= 64'd0;
            snap_weight <= 16'hffff;
        end else if (bank_snap) begin
            snap_mask   <= mask;
            snap_weight <= weight;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    // Reads see the next state, so a read in the address phase that
    // overlaps the data phase of a write to the same register returns
    // the written value.
    wire       read_bank;
    wire [1:0] read_group;
    reg  [31:0] read_data;

    assign read_bank  = bank_addr[3:2] == BANK_INDEX;
    assign read_group = bank_addr[1:0];

    always @(*) begin
        read_data = 32'd0;
        if (read_bank && bank_addr[5:4] == SPACE_MASK)
            read_data[15:0] = mask_next[16*read_group +: 16];
        if (read_bank && bank_addr[5:4] == SPACE_WEIGHT)
            read_data[3:0] = weight_next[4*read_group +: 4];
    end

    assign bank_rdata = read_data;

endmodule
