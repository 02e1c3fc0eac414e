// ============================================================================
// dtlb_ahb_slave.sv  AHB-Lite register block on fabric_clk
// ============================================================================

module dtlb_ahb_slave #(
    parameter int ENTRIES = 32
) (
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,
    input  logic        scan_en,

    // AHB-Lite
    input  logic        ahb_hsel,
    input  logic [7:0]  ahb_haddr,
    // HTRANS[0] only tells SEQ from NONSEQ, which are served alike
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  ahb_htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    // Bridge
    input  logic        core_ready,
    output logic        command_start,
    output logic [1:0]  command_opcode,
    output logic [1:0]  command_argument,
    input  logic        command_done,
    input  logic        command_error,

    // Command operands
    output logic [35:0] invalidate_vpn,
    output logic [15:0] invalidate_asid,
    output logic [7:0]  invalidate_vmid,
    output logic [1:0]  entry_bank,
    output logic [4:0]  entry_index,

    // Command results
    input  logic        response_tag_valid,
    input  logic [35:0] response_vpn,
    input  logic [15:0] response_asid,
    input  logic [7:0]  response_vmid,
    input  logic [1:0]  response_size,
    input  logic        response_global,
    input  logic        response_parity,
    input  logic [35:0] response_ppn,
    input  logic [9:0]  response_attr,
    input  logic        response_log_seen,
    input  logic [7:0]  response_log_count,
    input  logic [1:0]  response_log_bank,
    input  logic [4:0]  response_log_index
);

    localparam logic [7:0] OFFSET_INFO         = 8'h00;
    localparam logic [7:0] OFFSET_STATUS       = 8'h04;
    localparam logic [7:0] OFFSET_INV_VPN_LO   = 8'h10;
    localparam logic [7:0] OFFSET_INV_VPN_HI   = 8'h14;
    localparam logic [7:0] OFFSET_INV_ID       = 8'h18;
    localparam logic [7:0] OFFSET_INV_CMD      = 8'h1C;
    localparam logic [7:0] OFFSET_ENTRY_SEL    = 8'h20;
    localparam logic [7:0] OFFSET_ENTRY_CMD    = 8'h24;
    localparam logic [7:0] OFFSET_ENTRY_TAG_LO = 8'h30;
    localparam logic [7:0] OFFSET_ENTRY_TAG_HI = 8'h34;
    localparam logic [7:0] OFFSET_ENTRY_ID     = 8'h38;
    localparam logic [7:0] OFFSET_ENTRY_PPN_LO = 8'h3C;
    localparam logic [7:0] OFFSET_ENTRY_PPN_HI = 8'h40;
    localparam logic [7:0] OFFSET_PARITY_LOG   = 8'h50;
    localparam logic [7:0] OFFSET_PARITY_CLEAR = 8'h54;

    localparam logic [1:0] COMMAND_INVALIDATE  = 2'd0;
    localparam logic [1:0] COMMAND_ENTRY_READ  = 2'd1;
    localparam logic [1:0] COMMAND_LOG_READ    = 2'd2;
    localparam logic [1:0] COMMAND_LOG_CLEAR   = 2'd3;

    localparam logic [7:0] INFO_ENTRIES        = 8'(ENTRIES);
    localparam logic [3:0] INFO_BANKS          = 4'd4;

    logic        transfer_valid;
    logic [7:0]  transfer_address;
    logic        transfer_write;
    logic [2:0]  transfer_size;
    logic        transfer_waits;
    logic        transfer_cut;

    logic        command_wait;
    logic        serve;
    logic        error_second;
    logic        listed;
    logic        read_only;
    logic        core_command;
    logic        illegal;
    logic        register_write;
    logic        register_read;
    logic        finish;
    logic [31:0] read_data;

    logic [31:0] invalidate_vpn_low;
    logic [3:0]  invalidate_vpn_high;
    logic        entry_load;

    logic        entry_tag_valid;
    logic [35:0] entry_vpn;
    logic [15:0] entry_asid;
    logic [7:0]  entry_vmid;
    logic [1:0]  entry_size;
    logic        entry_global;
    logic        entry_parity;
    logic [35:0] entry_ppn;
    logic [9:0]  entry_attr;

    logic        vpn_low_clk;
    logic        id_clk;
    logic        entry_clk;

    // ------------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------------

    // The capture has no reset and runs during reset too, so that a transfer
    // started while the synchronized reset is still active waits and is then
    // performed. A transfer whose data phase had begun before the reset is
    // marked cut instead. It is never served again and ends with ERROR once
    // the reset is over, because the reset has cleared command_wait and the
    // registers that it would act on.
    always_ff @(posedge fabric_clk) begin
        if (ahb_hready) begin
            transfer_valid <= ahb_hsel & ahb_htrans[1];
            transfer_waits <= ~fabric_rst_n;
            transfer_cut   <= 1'b0;
        end else begin
            transfer_waits <= transfer_waits & ~fabric_rst_n;
            transfer_cut   <= transfer_cut | (~fabric_rst_n & transfer_valid & ~transfer_waits);
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (ahb_hready) begin
            transfer_address <= ahb_haddr;
            transfer_write   <= ahb_hwrite;
            transfer_size    <= ahb_hsize;
        end
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    always_comb begin
        read_data      = '0;
        listed         = 1'b1;
        read_only      = 1'b0;
        core_command   = 1'b0;
        command_opcode = COMMAND_INVALIDATE;
        case (transfer_address)
            OFFSET_INFO: begin
                read_data[7:0]  = INFO_ENTRIES;
                read_data[11:8] = INFO_BANKS;
                read_only       = 1'b1;
            end
            OFFSET_STATUS: begin
                read_data[0] = core_ready;
                read_only    = 1'b1;
            end
            OFFSET_INV_VPN_LO: begin
                read_data = invalidate_vpn_low;
            end
            OFFSET_INV_VPN_HI: begin
                read_data[3:0] = invalidate_vpn_high;
            end
            OFFSET_INV_ID: begin
                read_data[15:0]  = invalidate_asid;
                read_data[23:16] = invalidate_vmid;
            end
            OFFSET_INV_CMD: begin
                core_command = transfer_write;
            end
            OFFSET_ENTRY_SEL: begin
                read_data[4:0] = entry_index;
                read_data[9:8] = entry_bank;
            end
            OFFSET_ENTRY_CMD: begin
                core_command   = transfer_write;
                command_opcode = COMMAND_ENTRY_READ;
            end
            OFFSET_ENTRY_TAG_LO: begin
                read_data = entry_vpn[31:0];
                read_only = 1'b1;
            end
            OFFSET_ENTRY_TAG_HI: begin
                read_data[3:0] = entry_vpn[35:32];
                read_data[5:4] = entry_size;
                read_data[6]   = entry_global;
                read_data[7]   = entry_tag_valid;
                read_data[8]   = entry_parity;
                read_only      = 1'b1;
            end
            OFFSET_ENTRY_ID: begin
                read_data[15:0]  = entry_asid;
                read_data[23:16] = entry_vmid;
                read_only        = 1'b1;
            end
            OFFSET_ENTRY_PPN_LO: begin
                read_data = entry_ppn[31:0];
                read_only = 1'b1;
            end
            OFFSET_ENTRY_PPN_HI: begin
                read_data[3:0]  = entry_ppn[35:32];
                read_data[13:4] = entry_attr;
                read_only       = 1'b1;
            end
            OFFSET_PARITY_LOG: begin
                core_command   = ~transfer_write;
                command_opcode = COMMAND_LOG_READ;
                read_only      = 1'b1;
            end
            OFFSET_PARITY_CLEAR: begin
                core_command   = transfer_write;
                command_opcode = COMMAND_LOG_CLEAR;
            end
            default: begin
                listed = 1'b0;
            end
        endcase
    end

    assign illegal = ~listed | (transfer_size != 3'd2) | (transfer_write & read_only);

    // ------------------------------------------------------------------------
    // Data phase
    // ------------------------------------------------------------------------

    // First data phase cycle and completion
    assign serve          = fabric_rst_n & transfer_valid & ~transfer_cut & ~ahb_hreadyout & ~ahb_hresp
                          & ~command_wait;
    assign error_second   = transfer_valid & ~ahb_hreadyout & ahb_hresp;
    assign register_write = serve & ~illegal & ~core_command & transfer_write;
    assign register_read  = serve & ~illegal & ~core_command & ~transfer_write;
    assign finish         = register_write | register_read | error_second | (command_done & ~command_error);

    assign command_start    = serve & ~illegal & core_command;
    assign command_argument = ahb_hwdata[1:0];

    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b0;
            command_wait  <= 1'b0;
        end else begin
            if (ahb_hready) begin
                ahb_hreadyout <= ~(ahb_hsel & ahb_htrans[1]);
                ahb_hresp     <= 1'b0;
            end else if (transfer_valid & ~ahb_hreadyout) begin
                ahb_hreadyout <= finish;
                ahb_hresp     <= ahb_hresp | transfer_cut | (serve & illegal)
                               | (command_done & command_error);
            end else begin
                ahb_hreadyout <= 1'b1;
                ahb_hresp     <= 1'b0;
            end
            command_wait <= (command_start | command_wait) & ~command_done;
        end
    end

    // Only PARITY_LOG reads return data from the core domain
    always_ff @(posedge fabric_clk) begin
        if (register_read) begin
            ahb_hrdata <= read_data;
        end else if (command_done & ~command_error & ~transfer_write) begin
            ahb_hrdata <= {response_log_seen, 7'd0, response_log_count, 9'd0,
                           response_log_bank, response_log_index};
        end
    end

    // ------------------------------------------------------------------------
    // Command operands
    // ------------------------------------------------------------------------

    dtlb_clock_gate u_vpn_low_gate (
        .clk       (fabric_clk),
        .enable    (~fabric_rst_n | (register_write & (transfer_address == OFFSET_INV_VPN_LO))),
        .scan_en   (scan_en),
        .gated_clk (vpn_low_clk)
    );

    dtlb_clock_gate u_id_gate (
        .clk       (fabric_clk),
        .enable    (~fabric_rst_n | (register_write & (transfer_address == OFFSET_INV_ID))),
        .scan_en   (scan_en),
        .gated_clk (id_clk)
    );

    always_ff @(posedge vpn_low_clk) begin
        if (!fabric_rst_n) begin
            invalidate_vpn_low <= '0;
        end else begin
            invalidate_vpn_low <= ahb_hwdata;
        end
    end

    always_ff @(posedge id_clk) begin
        if (!fabric_rst_n) begin
            invalidate_asid <= '0;
            invalidate_vmid <= '0;
        end else begin
            invalidate_asid <= ahb_hwdata[15:0];
            invalidate_vmid <= ahb_hwdata[23:16];
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            invalidate_vpn_high <= '0;
            entry_index         <= '0;
            entry_bank          <= '0;
        end else if (register_write) begin
            if (transfer_address == OFFSET_INV_VPN_HI) begin
                invalidate_vpn_high <= ahb_hwdata[3:0];
            end
            if (transfer_address == OFFSET_ENTRY_SEL) begin
                entry_index <= ahb_hwdata[4:0];
                entry_bank  <= ahb_hwdata[9:8];
            end
        end
    end

    assign invalidate_vpn = {invalidate_vpn_high, invalidate_vpn_low};

    // ------------------------------------------------------------------------
    // Entry read result
    // ------------------------------------------------------------------------

    assign entry_load = command_done & ~command_error & (command_opcode == COMMAND_ENTRY_READ);

    dtlb_clock_gate u_entry_gate (
        .clk       (fabric_clk),
        .enable    (~fabric_rst_n | entry_load),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        if (!fabric_rst_n) begin
            entry_tag_valid <= 1'b0;
            entry_vpn       <= '0;
            entry_asid      <= '0;
            entry_vmid      <= '0;
            entry_size      <= '0;
            entry_global    <= 1'b0;
            entry_parity    <= 1'b0;
            entry_ppn       <= '0;
            entry_attr      <= '0;
        end else begin
            entry_tag_valid <= response_tag_valid;
            entry_vpn       <= response_vpn;
            entry_asid      <= response_asid;
            entry_vmid      <= response_vmid;
            entry_size      <= response_size;
            entry_global    <= response_global;
            entry_parity    <= response_parity;
            entry_ppn       <= response_ppn;
            entry_attr      <= response_attr;
        end
    end

endmodule
