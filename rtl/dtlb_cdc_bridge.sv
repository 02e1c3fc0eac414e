// ============================================================================
// dtlb_cdc_bridge.sv  Four-phase command handshake, fabric to core
// ============================================================================

module dtlb_cdc_bridge (
    input  logic        scan_en,

    // Fabric side
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,
    input  logic        command_start,
    input  logic [1:0]  command_opcode,
    input  logic [1:0]  command_argument,
    input  logic [35:0] command_vpn,
    input  logic [15:0] command_asid,
    input  logic [7:0]  command_vmid,
    input  logic [1:0]  command_bank,
    input  logic [4:0]  command_index,
    output logic        command_done,
    output logic        command_error,
    output logic        core_ready,

    // Core side
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        core_command_valid,
    output logic [1:0]  core_command_opcode,
    output logic [1:0]  core_command_argument,
    output logic [35:0] core_command_vpn,
    output logic [15:0] core_command_asid,
    output logic [7:0]  core_command_vmid,
    output logic [1:0]  core_command_bank,
    output logic [4:0]  core_command_index,
    input  logic        core_command_accept,
    input  logic        core_command_done
);

    logic        request;
    logic        command_held;
    logic [1:0]  held_opcode;
    logic [1:0]  held_argument;
    logic [35:0] held_vpn;
    logic [15:0] held_asid;
    logic [7:0]  held_vmid;
    logic [1:0]  held_bank;
    logic [4:0]  held_index;
    logic        held_tag;
    logic        fabric_acknowledge;
    logic        tag_match;
    logic        stale_acknowledge;
    logic        launch;
    logic        held_clk;

    logic        core_request;
    logic        pending;
    logic        busy;
    logic        cancelled;
    logic        acknowledge;
    logic        core_tag;
    logic        acknowledge_tag;
    logic        idle;
    logic        in_flight;
    logic        command_load;
    logic        command_clk;

    // ------------------------------------------------------------------------
    // Fabric side
    // ------------------------------------------------------------------------

    dtlb_sync u_acknowledge_sync (
        .clk (fabric_clk),
        .d   (acknowledge),
        .q   (fabric_acknowledge)
    );

    dtlb_sync u_core_ready_sync (
        .clk (fabric_clk),
        .d   (core_rst_n),
        .q   (core_ready)
    );

    // An acknowledge with the other tag answers a command that has already
    // ended, with ERROR after a core reset or cut by a fabric reset. It is
    // dropped: the request falls and is raised again for the same command
    // once the acknowledge has fallen.
    assign tag_match         = acknowledge_tag == held_tag;
    assign stale_acknowledge = request & fabric_acknowledge & ~tag_match & core_ready;
    assign launch            = (command_start | command_held) & ~request;
    assign command_done      = (launch & ~core_ready) | (request & ((fabric_acknowledge & tag_match) | ~core_ready));
    assign command_error     = ~(request & fabric_acknowledge & tag_match);

    // A new command waits until the previous acknowledge has fallen.
    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            request      <= 1'b0;
            command_held <= 1'b0;
        end else begin
            if (request) begin
                request <= ~command_done & ~stale_acknowledge;
            end else begin
                request <= launch & core_ready & ~fabric_acknowledge;
            end
            command_held <= (launch & core_ready & fabric_acknowledge) | stale_acknowledge;
        end
    end

    // Held command
    // The fabric reset does not clear these fields, so a command that the
    // core half has not loaded yet keeps its operands and tag. The next
    // command loads them at least four fabric_clk cycles after the reset
    // lowered the request, and the core half loads them no later than three
    // core_clk cycles after that fall, so at the specified clocks the two
    // never meet. The tag too keeps its value through a fabric reset alone,
    // so a late answer to the cut command never matches the next one.
    dtlb_clock_gate u_held_gate (
        .clk       (fabric_clk),
        .enable    (command_start),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_opcode   <= command_opcode;
        held_argument <= command_argument;
        held_vpn      <= command_vpn;
        held_asid     <= command_asid;
        held_vmid     <= command_vmid;
        held_bank     <= command_bank;
        held_index    <= command_index;
    end

    // The tag is cleared only while both domains are in reset, as at power-on,
    // when no answer can be in flight. A fabric reset alone keeps it.
    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n && !core_ready)
            held_tag <= 1'b0;
        else if (command_start)
            held_tag <= ~held_tag;
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    dtlb_sync u_request_sync (
        .clk (core_clk),
        .d   (request),
        .q   (core_request)
    );

    // Idle plays the part of a previous request of 0. Every way into idle
    // but reset has seen the request low, so a high request there is a new
    // command, and one held across a core reset is performed again. A
    // pending command whose request falls before it is taken is dropped.
    assign idle               = ~pending & ~busy & ~acknowledge;
    assign in_flight          = core_command_accept | busy;
    assign core_command_valid = pending & core_request;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            pending     <= 1'b0;
            busy        <= 1'b0;
            cancelled   <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            pending     <= idle ? core_request : core_command_valid & ~core_command_accept;
            busy        <= in_flight & ~core_command_done;
            cancelled   <= in_flight & ~core_command_done & (cancelled | ~core_request);
            acknowledge <= (in_flight & core_command_done & ~cancelled & core_request)
                         | (acknowledge & core_request);
        end
    end

    // The held fields have been stable for two core cycles by now. They are
    // loaded together with the tag, so the core side never acts on the
    // operands of one command with the opcode of another.
    assign command_load = idle & core_request;

    dtlb_clock_gate u_command_gate (
        .clk       (core_clk),
        .enable    (command_load),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always_ff @(posedge command_clk) begin
        core_command_opcode   <= held_opcode;
        core_command_argument <= held_argument;
        core_command_vpn      <= held_vpn;
        core_command_asid     <= held_asid;
        core_command_vmid     <= held_vmid;
        core_command_bank     <= held_bank;
        core_command_index    <= held_index;
        core_tag              <= held_tag;
    end

    // Returned tag
    // It has no reset, so an answer raised just before a core reset still
    // carries its own tag when the fabric side samples it.
    always_ff @(posedge core_clk) begin
        if (in_flight & core_command_done) begin
            acknowledge_tag <= core_tag;
        end
    end

endmodule
