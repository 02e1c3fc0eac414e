// ============================================================================
// dtlb_l2_interface.sv  Miss and refill buffers at the L2 TLB port
// ============================================================================

module dtlb_l2_interface (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    // Misses from the miss queue
    input  logic        queue_miss_valid,
    input  logic [35:0] queue_miss_vpn,
    input  logic [15:0] queue_miss_asid,
    input  logic [7:0]  queue_miss_vmid,
    output logic        queue_miss_credit,

    // Miss port
    output logic        miss_valid,
    input  logic        miss_ready,
    output logic [35:0] miss_vpn,
    output logic [15:0] miss_asid,
    output logic [7:0]  miss_vmid,

    // Refill port
    input  logic        refill_valid,
    output logic        refill_ready,
    input  logic [35:0] refill_vpn,
    input  logic [15:0] refill_asid,
    input  logic [7:0]  refill_vmid,
    input  logic [1:0]  refill_size,
    input  logic [35:0] refill_ppn,
    input  logic [9:0]  refill_attr,

    // Refills to maintenance
    output logic        refill_pending,
    output logic [35:0] refill_head_vpn,
    output logic [15:0] refill_head_asid,
    output logic [7:0]  refill_head_vmid,
    output logic [1:0]  refill_head_size,
    output logic [35:0] refill_head_ppn,
    output logic [9:0]  refill_head_attr,
    input  logic        refill_take,

    // Accepted refills to reqresp
    output logic        refill_accepted,
    output logic [35:0] refill_accepted_vpn,
    output logic [15:0] refill_accepted_asid,
    output logic [7:0]  refill_accepted_vmid,
    output logic [1:0]  refill_accepted_size,
    output logic        refill_accepted_global
);

    localparam int MISS_DEPTH   = 3;
    localparam int MISS_WIDTH   = 60;
    localparam int REFILL_DEPTH = 2;
    localparam int REFILL_WIDTH = 108;

    logic [MISS_WIDTH-1:0]   miss_entry [MISS_DEPTH];
    logic [MISS_DEPTH-1:0]   miss_entry_clk;
    logic [MISS_DEPTH-1:0]   miss_write;
    logic [1:0]              miss_read_pointer;
    logic [1:0]              miss_write_pointer;
    logic [1:0]              miss_count;
    logic                    miss_output_free;
    logic                    miss_bypass;
    logic                    miss_push;
    logic                    miss_pop;
    logic [MISS_WIDTH-1:0]   miss_head;

    logic [REFILL_WIDTH-1:0] refill_entry [REFILL_DEPTH];
    logic [REFILL_DEPTH-1:0] refill_entry_clk;
    logic [REFILL_DEPTH-1:0] refill_write;
    logic                    refill_accept;
    logic                    refill_read_pointer;
    logic                    refill_write_pointer;
    logic [1:0]              refill_count;

    // ------------------------------------------------------------------------
    // Miss buffer
    // ------------------------------------------------------------------------

    // Four places: the output register and three entries behind it. reqresp
    // holds one credit per free place, so the buffer cannot overflow.
    assign miss_output_free = ~miss_valid | miss_ready;
    assign miss_bypass      = miss_output_free & (miss_count == 2'd0);
    assign miss_push        = queue_miss_valid & ~miss_bypass;
    assign miss_pop         = miss_output_free & (miss_count != 2'd0);
    assign miss_head        = miss_entry[miss_read_pointer];

    for (genvar place = 0; place < MISS_DEPTH; place++) begin : g_miss_entry
        assign miss_write[place] = miss_push & (miss_write_pointer == 2'(place));

        dtlb_clock_gate u_gate (
            .clk       (core_clk),
            .enable    (miss_write[place]),
            .scan_en   (scan_en),
            .gated_clk (miss_entry_clk[place])
        );

        logic [MISS_WIDTH-1:0] stored;

        always_ff @(posedge miss_entry_clk[place]) begin
            stored <= {queue_miss_vmid, queue_miss_asid, queue_miss_vpn};
        end

        assign miss_entry[place] = stored;
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            miss_valid         <= 1'b0;
            miss_read_pointer  <= '0;
            miss_write_pointer <= '0;
            miss_count         <= '0;
            queue_miss_credit  <= 1'b0;
        end else begin
            if (miss_output_free) begin
                miss_valid <= miss_pop | queue_miss_valid;
            end
            if (miss_pop) begin
                miss_read_pointer <= (miss_read_pointer == 2'(MISS_DEPTH - 1)) ? 2'd0 : miss_read_pointer + 2'd1;
            end
            if (miss_push) begin
                miss_write_pointer <= (miss_write_pointer == 2'(MISS_DEPTH - 1)) ? 2'd0 : miss_write_pointer + 2'd1;
            end
            miss_count        <= miss_count + 2'(miss_push) - 2'(miss_pop);
            queue_miss_credit <= miss_valid & miss_ready;
        end
    end

    always_ff @(posedge core_clk) begin
        if (miss_pop) begin
            {miss_vmid, miss_asid, miss_vpn} <= miss_head;
        end else if (miss_bypass & queue_miss_valid) begin
            {miss_vmid, miss_asid, miss_vpn} <= {queue_miss_vmid, queue_miss_asid, queue_miss_vpn};
        end
    end

    // ------------------------------------------------------------------------
    // Refill buffer
    // ------------------------------------------------------------------------

    // refill_ready for the next cycle assumes that a refill is accepted in
    // this one whenever ready is high, so it never waits for refill_valid.
    assign refill_accept  = refill_valid & refill_ready;
    assign refill_pending = refill_count != 2'd0;

    for (genvar place = 0; place < REFILL_DEPTH; place++) begin : g_refill_entry
        assign refill_write[place] = refill_accept & (refill_write_pointer == 1'(place));

        dtlb_clock_gate u_gate (
            .clk       (core_clk),
            .enable    (refill_write[place]),
            .scan_en   (scan_en),
            .gated_clk (refill_entry_clk[place])
        );

        logic [REFILL_WIDTH-1:0] stored;

        always_ff @(posedge refill_entry_clk[place]) begin
            stored <= {refill_attr, refill_ppn, refill_size, refill_vmid, refill_asid, refill_vpn};
        end

        assign refill_entry[place] = stored;
    end

    assign {refill_head_attr, refill_head_ppn, refill_head_size,
            refill_head_vmid, refill_head_asid, refill_head_vpn} = refill_entry[refill_read_pointer];

    // reqresp learns of each refill in the cycle after its acceptance, from
    // the entry just written, because the refill port's budget leaves no
    // time to pass the port on within the cycle. G is attribute bit 4.
    assign {refill_accepted_size, refill_accepted_vmid,
            refill_accepted_asid, refill_accepted_vpn} = refill_entry[~refill_write_pointer][61:0];
    assign refill_accepted_global                      = refill_entry[~refill_write_pointer][REFILL_WIDTH-6];

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            refill_ready         <= 1'b0;
            refill_read_pointer  <= 1'b0;
            refill_write_pointer <= 1'b0;
            refill_count         <= '0;
            refill_accepted      <= 1'b0;
        end else begin
            case (refill_count)
                2'd0:    refill_ready <= 1'b1;
                2'd1:    refill_ready <= ~refill_ready | refill_take;
                default: refill_ready <= ~refill_ready & refill_take;
            endcase
            if (refill_take) begin
                refill_read_pointer <= ~refill_read_pointer;
            end
            if (refill_accept) begin
                refill_write_pointer <= ~refill_write_pointer;
            end
            refill_count    <= refill_count + 2'(refill_accept) - 2'(refill_take);
            refill_accepted <= refill_accept;
        end
    end

endmodule
