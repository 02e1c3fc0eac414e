// ============================================================================
// dtlb_reqresp.sv  Request and response partition
// ============================================================================

module dtlb_reqresp (
    input  logic                  core_clk,
    input  logic                  core_rst_n,

    input  logic [5:0]            req_valid,
    output logic [5:0]            req_ready,
    input  logic [215:0]          req_vpn,
    input  logic [95:0]           req_asid,
    input  logic [47:0]           req_vmid,
    input  logic [5:0]            req_user,

    output logic [5:0]            resp_valid,
    output logic [5:0]            resp_hit,
    output logic [215:0]          resp_ppn,
    output logic [59:0]           resp_attr,
    output logic [5:0]            resp_fault,

    output logic [7:0]            lookup_valid,
    output logic [7:0]            lookup_maint,
    output logic [287:0]          lookup_vpn,
    output logic [127:0]          lookup_asid,
    output logic [63:0]           lookup_vmid,

    input  logic [7:0]            result_hit,
    input  logic [287:0]          result_ppn,
    input  logic [79:0]           result_attr,

    output logic                  miss_valid,
    output logic [35:0]           miss_vpn,
    output logic [15:0]           miss_asid,
    output logic [7:0]            miss_vmid,
    input  logic                  miss_credit,

    input  logic                  reserve_valid,
    input  logic [1:0]            reserve_op,
    input  logic [1:0]            reserve_bank,
    input  logic [35:0]           refill_vpn,
    input  logic [15:0]           refill_asid,
    input  logic [7:0]            refill_vmid,
    input  logic [1:0]            refill_size,
    input  logic                  refill_global,
    output logic                  reserve_ack,
    output logic                  reserve_dropped,

    input  logic                  refill_accepted,
    input  logic [35:0]           refill_accepted_vpn,
    input  logic [15:0]           refill_accepted_asid,
    input  logic [7:0]            refill_accepted_vmid,
    input  logic [1:0]            refill_accepted_size,
    input  logic                  refill_accepted_global,

    input  logic                  scan_en,
    // chains are stitched by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]            scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]            scan_out
);

    logic                         reset_n;

    logic [5:0]                   candidate;
    logic [5:0]                   pending;
    logic [5:0][35:0]             head_vpn;
    logic [5:0][15:0]             head_asid;
    logic [5:0][7:0]              head_vmid;
    logic [5:0]                   head_user;

    logic [7:0]                   marker_slots;
    logic [35:0]                  marker_vpn;
    logic [15:0]                  marker_asid;
    logic [7:0]                   marker_vmid;

    logic [7:0]                   slot_valid;
    logic [7:0]                   slot_maint;
    logic [7:0][35:0]             slot_vpn;
    logic [7:0][15:0]             slot_asid;
    logic [7:0][7:0]              slot_vmid;
    logic [7:0][5:0]              slot_ports;
    logic [5:0]                   issued;
    logic [5:0]                   issue_user;

    logic [7:0][5:0]              s2_ports;
    logic [5:0]                   s2_user;
    logic [7:0][5:0]              s3_ports;
    logic [5:0]                   s3_user;
    logic [7:0][35:2]             s3_vpn;
    logic [7:0][15:0]             s3_asid;
    logic [7:0][7:0]              s3_vmid;
    logic [7:0][5:0]              s4_ports;
    logic [5:0]                   s4_user;
    logic [7:0][35:2]             s4_vpn;
    logic [7:0][15:0]             s4_asid;
    logic [7:0][7:0]              s4_vmid;
    logic [7:0][5:0]              s5_ports;
    logic [5:0]                   s5_user;
    logic [7:0][35:2]             s5_vpn;
    logic [7:0][15:0]             s5_asid;
    logic [7:0][7:0]              s5_vmid;
    logic [7:0]                   s5_lookup;

    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk)
        reset_n <= core_rst_n;

    // ------------------------------------------------------------------------
    // S0 and S1
    // ------------------------------------------------------------------------

    dtlb_replay_buffer u_replay_buffer (
        .core_clk   (core_clk),
        .reset_n    (reset_n),
        .req_valid  (req_valid),
        .req_vpn    (req_vpn),
        .req_asid   (req_asid),
        .req_vmid   (req_vmid),
        .req_user   (req_user),
        .req_ready  (req_ready),
        .issued     (issued),
        .candidate  (candidate),
        .pending    (pending),
        .head_vpn   (head_vpn),
        .head_asid  (head_asid),
        .head_vmid  (head_vmid),
        .head_user  (head_user)
    );

    dtlb_bank_arbiter u_bank_arbiter (
        .candidate    (candidate),
        .pending      (pending),
        .head_vpn     (head_vpn),
        .head_asid    (head_asid),
        .head_vmid    (head_vmid),
        .head_user    (head_user),
        .marker_slots (marker_slots),
        .marker_vpn   (marker_vpn),
        .marker_asid  (marker_asid),
        .marker_vmid  (marker_vmid),
        .slot_valid   (slot_valid),
        .slot_maint   (slot_maint),
        .slot_vpn     (slot_vpn),
        .slot_asid    (slot_asid),
        .slot_vmid    (slot_vmid),
        .slot_ports   (slot_ports),
        .issued       (issued),
        .issue_user   (issue_user)
    );

    // ------------------------------------------------------------------------
    // Slot flops and S2 mirror
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            lookup_valid <= '0;
            lookup_maint <= '0;
            s2_ports     <= '0;
        end else begin
            lookup_valid <= slot_valid;
            lookup_maint <= slot_maint;
            s2_ports     <= slot_ports;
        end
    end

    always_ff @(posedge core_clk) begin
        for (int s = 0; s < 8; s++) begin
            lookup_vpn[36*s +: 36]  <= slot_vpn[s];
            lookup_asid[16*s +: 16] <= slot_asid[s];
            lookup_vmid[8*s +: 8]   <= slot_vmid[s];
        end
        s2_user <= issue_user;
    end

    // ------------------------------------------------------------------------
    // S3 to S5 mirror
    // ------------------------------------------------------------------------

    // VPN[1:0] of a lookup equals its bank number, so the mirror drops it.
    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            s3_ports <= '0;
            s4_ports <= '0;
            s5_ports <= '0;
        end else begin
            s3_ports <= s2_ports;
            s4_ports <= s3_ports;
            s5_ports <= s4_ports;
        end
    end

    always_ff @(posedge core_clk) begin
        for (int s = 0; s < 8; s++) begin
            s3_vpn[s]  <= lookup_vpn[36*s+2 +: 34];
            s3_asid[s] <= lookup_asid[16*s +: 16];
            s3_vmid[s] <= lookup_vmid[8*s +: 8];
        end
        s3_user <= s2_user;
        s4_vpn  <= s3_vpn;
        s4_asid <= s3_asid;
        s4_vmid <= s3_vmid;
        s4_user <= s3_user;
        s5_vpn  <= s4_vpn;
        s5_asid <= s4_asid;
        s5_vmid <= s4_vmid;
        s5_user <= s4_user;
    end

    // A marker slot carries no port, so it never reaches the miss queue.
    always_comb begin
        for (int s = 0; s < 8; s++)
            s5_lookup[s] = |s5_ports[s];
    end

    // ------------------------------------------------------------------------
    // S5 response and misses
    // ------------------------------------------------------------------------

    dtlb_response_crossbar u_response_crossbar (
        .core_clk    (core_clk),
        .reset_n     (reset_n),
        .slot_ports  (s5_ports),
        .port_user   (s5_user),
        .result_hit  (result_hit),
        .result_ppn  (result_ppn),
        .result_attr (result_attr),
        .resp_valid  (resp_valid),
        .resp_hit    (resp_hit),
        .resp_ppn    (resp_ppn),
        .resp_attr   (resp_attr),
        .resp_fault  (resp_fault)
    );

    dtlb_miss_queue u_miss_queue (
        .core_clk               (core_clk),
        .reset_n                (reset_n),
        .scan_en                (scan_en),
        .slot_lookup            (s5_lookup),
        .slot_hit               (result_hit),
        .slot_vpn               (s5_vpn),
        .slot_asid              (s5_asid),
        .slot_vmid              (s5_vmid),
        .slot_ports             (s5_ports),
        .marker_in_s2           (|lookup_maint),
        .refill_accepted        (refill_accepted),
        .refill_accepted_vpn    (refill_accepted_vpn),
        .refill_accepted_asid   (refill_accepted_asid),
        .refill_accepted_vmid   (refill_accepted_vmid),
        .refill_accepted_size   (refill_accepted_size),
        .refill_accepted_global (refill_accepted_global),
        .reserve_valid          (reserve_valid),
        .reserve_op             (reserve_op),
        .reserve_bank           (reserve_bank),
        .refill_vpn             (refill_vpn),
        .refill_asid            (refill_asid),
        .refill_vmid            (refill_vmid),
        .refill_size            (refill_size),
        .refill_global          (refill_global),
        .reserve_ack            (reserve_ack),
        .reserve_dropped        (reserve_dropped),
        .marker_slots           (marker_slots),
        .marker_vpn             (marker_vpn),
        .marker_asid            (marker_asid),
        .marker_vmid            (marker_vmid),
        .miss_credit            (miss_credit),
        .miss_valid             (miss_valid),
        .miss_vpn               (miss_vpn),
        .miss_asid              (miss_asid),
        .miss_vmid              (miss_vmid)
    );

endmodule
