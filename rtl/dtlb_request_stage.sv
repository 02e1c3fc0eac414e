// ============================================================================
// dtlb_request_stage.sv  S0 request registers of the six ports
// ============================================================================

module dtlb_request_stage (
    input  logic                  core_clk,
    input  logic                  reset_n,

    input  logic [5:0]            req_valid,
    input  logic [5:0]            req_ready,
    input  logic [215:0]          req_vpn,
    input  logic [95:0]           req_asid,
    input  logic [47:0]           req_vmid,
    input  logic [5:0]            req_user,

    output logic [5:0]            s0_valid,
    output logic [5:0][35:0]      s0_vpn,
    output logic [5:0][15:0]      s0_asid,
    output logic [5:0][7:0]       s0_vmid,
    output logic [5:0]            s0_user
);

    // ------------------------------------------------------------------------
    // Transfer flags
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        if (!reset_n)
            s0_valid <= '0;
        else
            s0_valid <= req_valid & req_ready;
    end

    // ------------------------------------------------------------------------
    // Request fields
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        for (int p = 0; p < 6; p++) begin
            s0_vpn[p]  <= req_vpn[36*p +: 36];
            s0_asid[p] <= req_asid[16*p +: 16];
            s0_vmid[p] <= req_vmid[8*p +: 8];
        end
        s0_user <= req_user;
    end

endmodule
