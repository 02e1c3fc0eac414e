// ============================================================================
// dtlb_replay_buffer.sv  Per-port request entries and registered req_ready
// ============================================================================

module dtlb_replay_buffer (
    input  logic                  core_clk,
    input  logic                  reset_n,

    input  logic [5:0]            req_valid,
    input  logic [215:0]          req_vpn,
    input  logic [95:0]           req_asid,
    input  logic [47:0]           req_vmid,
    input  logic [5:0]            req_user,
    output logic [5:0]            req_ready,

    input  logic [5:0]            issued,

    output logic [5:0]            candidate,
    output logic [5:0]            pending,
    output logic [5:0][35:0]      head_vpn,
    output logic [5:0][15:0]      head_asid,
    output logic [5:0][7:0]       head_vmid,
    output logic [5:0]            head_user
);

    // Each port holds its accepted requests in two entries, in order, from
    // the cycle of acceptance until issue. The entry at the read pointer is
    // the port's candidate in S1: its oldest replayed request when pending
    // is set, otherwise the request accepted in the previous cycle.
    //
    // A request is accepted in cycle t only if no replayed request was held
    // at the start of t-1 and the request in S1 during t-1 was issued. At
    // most one entry (the request now in S1) is then taken, so the entry at
    // the write pointer is free throughout a cycle with req_ready high. It
    // is written on every such cycle, also without req_valid, so the write
    // enables come from flops alone and never wait for the issue decision.

    logic [5:0]                   s0_valid;
    logic [5:0]                   backlog;
    logic [5:0]                   lost;
    logic [5:0]                   accepted;
    logic [5:0]                   read_pointer;
    logic [5:0]                   write_pointer;

    // ------------------------------------------------------------------------
    // Occupancy and ready
    // ------------------------------------------------------------------------

    assign accepted  = req_valid & req_ready;
    assign candidate = pending | s0_valid;
    assign lost      = s0_valid & ~issued;

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            s0_valid      <= '0;
            pending       <= '0;
            backlog       <= '0;
            req_ready     <= '0;
            read_pointer  <= '0;
            write_pointer <= '0;
        end else begin
            s0_valid      <= accepted;
            pending       <= (pending & (~issued | backlog | s0_valid)) | (~pending & lost);
            backlog       <= pending & ~issued & (backlog | s0_valid);
            req_ready     <= ~pending & ~lost;
            read_pointer  <= read_pointer ^ (candidate & issued);
            write_pointer <= write_pointer ^ accepted;
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    for (genvar p = 0; p < 6; p++) begin : g_port

        logic [1:0][60:0] entry;

        for (genvar e = 0; e < 2; e++) begin : g_entry
            always_ff @(posedge core_clk) begin
                if (req_ready[p] & (write_pointer[p] == 1'(e)))
                    entry[e] <= {req_user[p], req_vmid[8*p +: 8], req_asid[16*p +: 16],
                                 req_vpn[36*p +: 36]};
            end
        end

        assign {head_user[p], head_vmid[p], head_asid[p], head_vpn[p]} = entry[read_pointer[p]];

    end

endmodule
