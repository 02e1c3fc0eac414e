// ============================================================================
// dtlb_top.sv  Banked six-port L1 data TLB
// ============================================================================

module dtlb_top (
    // Clocks, resets and test
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         fabric_clk,
    input  logic         fabric_rst_n,
    input  logic         scan_en,
    // scan_in[1:0] are read only once the flow stitches the own chains
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [11:0]  scan_out,

    // Requests
    input  logic [5:0]   req_valid,
    output logic [5:0]   req_ready,
    // VA[11:0] of every port is the page offset and ends here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [287:0] req_va,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [95:0]  req_asid,
    input  logic [47:0]  req_vmid,
    input  logic [5:0]   req_user,

    // Responses
    output logic [5:0]   resp_valid,
    output logic [5:0]   resp_hit,
    output logic [215:0] resp_ppn,
    output logic [59:0]  resp_attr,
    output logic [5:0]   resp_fault,

    // Misses to the L2 TLB
    output logic         miss_valid,
    input  logic         miss_ready,
    output logic [35:0]  miss_vpn,
    output logic [15:0]  miss_asid,
    output logic [7:0]   miss_vmid,

    // Refills from the L2 TLB
    input  logic         refill_valid,
    output logic         refill_ready,
    input  logic [35:0]  refill_vpn,
    input  logic [15:0]  refill_asid,
    input  logic [7:0]   refill_vmid,
    input  logic [1:0]   refill_size,
    input  logic [35:0]  refill_ppn,
    input  logic [9:0]   refill_attr,

    // AHB-Lite
    input  logic         ahb_hsel,
    input  logic [7:0]   ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata
);

    // Must equal the ENTRIES parameter that the banks are built with
    localparam int BANK_ENTRIES = 32;

    // Resets
    logic             core_reset_sync_n;
    logic             partition_rst_n;
    logic             core_reset_n;
    logic             fabric_reset_n;

    // Bank slots
    logic [7:0]       lookup_valid;
    logic [7:0]       lookup_maint;
    logic [287:0]     lookup_vpn;
    logic [127:0]     lookup_asid;
    logic [63:0]      lookup_vmid;
    logic [7:0]       result_hit;
    logic [287:0]     result_ppn;
    logic [79:0]      result_attr;

    // Miss queue to the L2 interface
    logic             queue_miss_valid;
    logic [35:0]      queue_miss_vpn;
    logic [15:0]      queue_miss_asid;
    logic [7:0]       queue_miss_vmid;
    logic             queue_miss_credit;

    // Refills waiting
    logic             refill_pending;
    logic [35:0]      refill_head_vpn;
    logic [15:0]      refill_head_asid;
    logic [7:0]       refill_head_vmid;
    logic [1:0]       refill_head_size;
    logic [35:0]      refill_head_ppn;
    logic [9:0]       refill_head_attr;
    logic             refill_take;

    // Refills accepted
    logic             refill_accepted;
    logic [35:0]      refill_accepted_vpn;
    logic [15:0]      refill_accepted_asid;
    logic [7:0]       refill_accepted_vmid;
    logic [1:0]       refill_accepted_size;
    logic             refill_accepted_global;

    // Reservation and maintenance operands
    logic             reserve_valid;
    logic [1:0]       reserve_bank;
    logic             reserve_ack;
    logic [1:0]       maint_op;
    logic [1:0]       maint_kind;
    logic [35:0]      maint_vpn;
    logic [15:0]      maint_asid;
    logic [7:0]       maint_vmid;
    logic [1:0]       maint_size;
    logic [35:0]      maint_ppn;
    logic [9:0]       maint_attr;
    logic [4:0]       maint_index;
    logic             maint_inject;

    // Entry read data and parity reports
    logic [3:0]       entry_valid;
    logic [3:0]       entry_tag_valid;
    logic [3:0][35:0] entry_vpn;
    logic [3:0][15:0] entry_asid;
    logic [3:0][7:0]  entry_vmid;
    logic [3:0][1:0]  entry_size;
    logic [3:0]       entry_global;
    logic [3:0]       entry_parity;
    logic [3:0][35:0] entry_ppn;
    logic [3:0][9:0]  entry_attr;
    logic [3:0]       entry_error;
    logic [3:0][4:0]  entry_error_index;

    // Fabric commands
    logic             core_ready;
    logic             command_start;
    logic [1:0]       command_opcode;
    logic [1:0]       command_argument;
    logic             command_done;
    logic             command_error;
    logic [35:0]      invalidate_vpn;
    logic [15:0]      invalidate_asid;
    logic [7:0]       invalidate_vmid;
    logic [1:0]       entry_bank;
    logic [4:0]       entry_index;

    // Core commands
    logic             core_command_valid;
    logic [1:0]       core_command_opcode;
    logic [1:0]       core_command_argument;
    logic [35:0]      core_command_vpn;
    logic [15:0]      core_command_asid;
    logic [7:0]       core_command_vmid;
    logic [1:0]       core_command_bank;
    logic [4:0]       core_command_index;
    logic             core_command_accept;
    logic             core_command_done;

    // Command results
    logic             response_tag_valid;
    logic [35:0]      response_vpn;
    logic [15:0]      response_asid;
    logic [7:0]       response_vmid;
    logic [1:0]       response_size;
    logic             response_global;
    logic             response_parity;
    logic [35:0]      response_ppn;
    logic [9:0]       response_attr;
    logic             response_log_seen;
    logic [7:0]       response_log_count;
    logic [1:0]       response_log_bank;
    logic [4:0]       response_log_index;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    dtlb_sync u_core_reset_sync (
        .clk (core_clk),
        .d   (core_rst_n),
        .q   (core_reset_sync_n)
    );

    // The partitions register their reset once more on arrival, so the
    // top's own core logic takes a copy one flop later to leave reset with
    // them in the same cycle.
    always_ff @(posedge core_clk) begin
        partition_rst_n <= core_reset_sync_n;
        core_reset_n    <= partition_rst_n;
    end

    dtlb_sync u_fabric_reset_sync (
        .clk (fabric_clk),
        .d   (fabric_rst_n),
        .q   (fabric_reset_n)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The top's own chains are stitched in the flow
    assign scan_out[1:0] = '0;

    // ------------------------------------------------------------------------
    // Request and response partition
    // ------------------------------------------------------------------------

    logic [215:0] req_vpn;

    always_comb begin
        for (int p = 0; p < 6; p++)
            req_vpn[36*p +: 36] = req_va[48*p+12 +: 36];
    end

    dtlb_reqresp u_reqresp (
        .core_clk        (core_clk),
        .core_rst_n      (partition_rst_n),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_vpn         (req_vpn),
        .req_asid        (req_asid),
        .req_vmid        (req_vmid),
        .req_user        (req_user),
        .resp_valid      (resp_valid),
        .resp_hit        (resp_hit),
        .resp_ppn        (resp_ppn),
        .resp_attr       (resp_attr),
        .resp_fault      (resp_fault),
        .lookup_valid    (lookup_valid),
        .lookup_maint    (lookup_maint),
        .lookup_vpn      (lookup_vpn),
        .lookup_asid     (lookup_asid),
        .lookup_vmid     (lookup_vmid),
        .result_hit      (result_hit),
        .result_ppn      (result_ppn),
        .result_attr     (result_attr),
        .miss_valid      (queue_miss_valid),
        .miss_vpn        (queue_miss_vpn),
        .miss_asid       (queue_miss_asid),
        .miss_vmid       (queue_miss_vmid),
        .miss_credit     (queue_miss_credit),
        .reserve_valid   (reserve_valid),
        .reserve_op      (maint_op),
        .reserve_bank    (reserve_bank),
        .refill_vpn      (maint_vpn),
        .refill_asid     (maint_asid),
        .refill_vmid     (maint_vmid),
        .refill_size     (maint_size),
        .refill_global   (maint_attr[4]),
        .reserve_ack     (reserve_ack),
        // A dropped refill needs no action in the top
        /* verilator lint_off PINCONNECTEMPTY */
        .reserve_dropped (),
        /* verilator lint_on PINCONNECTEMPTY */
        .refill_accepted        (refill_accepted),
        .refill_accepted_vpn    (refill_accepted_vpn),
        .refill_accepted_asid   (refill_accepted_asid),
        .refill_accepted_vmid   (refill_accepted_vmid),
        .refill_accepted_size   (refill_accepted_size),
        .refill_accepted_global (refill_accepted_global),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:2]),
        .scan_out        (scan_out[3:2])
    );

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    dtlb_bank u_bank0 (
        .core_clk          (core_clk),
        .core_rst_n        (partition_rst_n),
        .lookup_valid      (lookup_valid[1:0]),
        .lookup_maint      (lookup_maint[1:0]),
        .lookup_vpn        (lookup_vpn[71:0]),
        .lookup_asid       (lookup_asid[31:0]),
        .lookup_vmid       (lookup_vmid[15:0]),
        .result_hit        (result_hit[1:0]),
        .result_ppn        (result_ppn[71:0]),
        .result_attr       (result_attr[19:0]),
        .maint_op          (maint_op),
        .maint_kind        (maint_kind),
        .maint_vpn         (maint_vpn),
        .maint_asid        (maint_asid),
        .maint_vmid        (maint_vmid),
        .maint_size        (maint_size),
        .maint_ppn         (maint_ppn),
        .maint_attr        (maint_attr),
        .maint_index       (maint_index),
        .maint_inject      (maint_inject),
        .entry_valid       (entry_valid[0]),
        .entry_tag_valid   (entry_tag_valid[0]),
        .entry_vpn         (entry_vpn[0]),
        .entry_asid        (entry_asid[0]),
        .entry_vmid        (entry_vmid[0]),
        .entry_size        (entry_size[0]),
        .entry_global      (entry_global[0]),
        .entry_parity      (entry_parity[0]),
        .entry_ppn         (entry_ppn[0]),
        .entry_attr        (entry_attr[0]),
        .entry_error       (entry_error[0]),
        .entry_error_index (entry_error_index[0]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[5:4]),
        .scan_out          (scan_out[5:4])
    );

    dtlb_bank u_bank1 (
        .core_clk          (core_clk),
        .core_rst_n        (partition_rst_n),
        .lookup_valid      (lookup_valid[3:2]),
        .lookup_maint      (lookup_maint[3:2]),
        .lookup_vpn        (lookup_vpn[143:72]),
        .lookup_asid       (lookup_asid[63:32]),
        .lookup_vmid       (lookup_vmid[31:16]),
        .result_hit        (result_hit[3:2]),
        .result_ppn        (result_ppn[143:72]),
        .result_attr       (result_attr[39:20]),
        .maint_op          (maint_op),
        .maint_kind        (maint_kind),
        .maint_vpn         (maint_vpn),
        .maint_asid        (maint_asid),
        .maint_vmid        (maint_vmid),
        .maint_size        (maint_size),
        .maint_ppn         (maint_ppn),
        .maint_attr        (maint_attr),
        .maint_index       (maint_index),
        .maint_inject      (maint_inject),
        .entry_valid       (entry_valid[1]),
        .entry_tag_valid   (entry_tag_valid[1]),
        .entry_vpn         (entry_vpn[1]),
        .entry_asid        (entry_asid[1]),
        .entry_vmid        (entry_vmid[1]),
        .entry_size        (entry_size[1]),
        .entry_global      (entry_global[1]),
        .entry_parity      (entry_parity[1]),
        .entry_ppn         (entry_ppn[1]),
        .entry_attr        (entry_attr[1]),
        .entry_error       (entry_error[1]),
        .entry_error_index (entry_error_index[1]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:6]),
        .scan_out          (scan_out[7:6])
    );

    dtlb_bank u_bank2 (
        .core_clk          (core_clk),
        .core_rst_n        (partition_rst_n),
        .lookup_valid      (lookup_valid[5:4]),
        .lookup_maint      (lookup_maint[5:4]),
        .lookup_vpn        (lookup_vpn[215:144]),
        .lookup_asid       (lookup_asid[95:64]),
        .lookup_vmid       (lookup_vmid[47:32]),
        .result_hit        (result_hit[5:4]),
        .result_ppn        (result_ppn[215:144]),
        .result_attr       (result_attr[59:40]),
        .maint_op          (maint_op),
        .maint_kind        (maint_kind),
        .maint_vpn         (maint_vpn),
        .maint_asid        (maint_asid),
        .maint_vmid        (maint_vmid),
        .maint_size        (maint_size),
        .maint_ppn         (maint_ppn),
        .maint_attr        (maint_attr),
        .maint_index       (maint_index),
        .maint_inject      (maint_inject),
        .entry_valid       (entry_valid[2]),
        .entry_tag_valid   (entry_tag_valid[2]),
        .entry_vpn         (entry_vpn[2]),
        .entry_asid        (entry_asid[2]),
        .entry_vmid        (entry_vmid[2]),
        .entry_size        (entry_size[2]),
        .entry_global      (entry_global[2]),
        .entry_parity      (entry_parity[2]),
        .entry_ppn         (entry_ppn[2]),
        .entry_attr        (entry_attr[2]),
        .entry_error       (entry_error[2]),
        .entry_error_index (entry_error_index[2]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[9:8]),
        .scan_out          (scan_out[9:8])
    );

    dtlb_bank u_bank3 (
        .core_clk          (core_clk),
        .core_rst_n        (partition_rst_n),
        .lookup_valid      (lookup_valid[7:6]),
        .lookup_maint      (lookup_maint[7:6]),
        .lookup_vpn        (lookup_vpn[287:216]),
        .lookup_asid       (lookup_asid[127:96]),
        .lookup_vmid       (lookup_vmid[63:48]),
        .result_hit        (result_hit[7:6]),
        .result_ppn        (result_ppn[287:216]),
        .result_attr       (result_attr[79:60]),
        .maint_op          (maint_op),
        .maint_kind        (maint_kind),
        .maint_vpn         (maint_vpn),
        .maint_asid        (maint_asid),
        .maint_vmid        (maint_vmid),
        .maint_size        (maint_size),
        .maint_ppn         (maint_ppn),
        .maint_attr        (maint_attr),
        .maint_index       (maint_index),
        .maint_inject      (maint_inject),
        .entry_valid       (entry_valid[3]),
        .entry_tag_valid   (entry_tag_valid[3]),
        .entry_vpn         (entry_vpn[3]),
        .entry_asid        (entry_asid[3]),
        .entry_vmid        (entry_vmid[3]),
        .entry_size        (entry_size[3]),
        .entry_global      (entry_global[3]),
        .entry_parity      (entry_parity[3]),
        .entry_ppn         (entry_ppn[3]),
        .entry_attr        (entry_attr[3]),
        .entry_error       (entry_error[3]),
        .entry_error_index (entry_error_index[3]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:10]),
        .scan_out          (scan_out[11:10])
    );

    // ------------------------------------------------------------------------
    // L2 TLB port
    // ------------------------------------------------------------------------

    dtlb_l2_interface u_l2_interface (
        .core_clk          (core_clk),
        .core_rst_n        (core_reset_n),
        .scan_en           (scan_en),
        .queue_miss_valid  (queue_miss_valid),
        .queue_miss_vpn    (queue_miss_vpn),
        .queue_miss_asid   (queue_miss_asid),
        .queue_miss_vmid   (queue_miss_vmid),
        .queue_miss_credit (queue_miss_credit),
        .miss_valid        (miss_valid),
        .miss_ready        (miss_ready),
        .miss_vpn          (miss_vpn),
        .miss_asid         (miss_asid),
        .miss_vmid         (miss_vmid),
        .refill_valid      (refill_valid),
        .refill_ready      (refill_ready),
        .refill_vpn        (refill_vpn),
        .refill_asid       (refill_asid),
        .refill_vmid       (refill_vmid),
        .refill_size       (refill_size),
        .refill_ppn        (refill_ppn),
        .refill_attr       (refill_attr),
        .refill_pending    (refill_pending),
        .refill_head_vpn   (refill_head_vpn),
        .refill_head_asid  (refill_head_asid),
        .refill_head_vmid  (refill_head_vmid),
        .refill_head_size  (refill_head_size),
        .refill_head_ppn   (refill_head_ppn),
        .refill_head_attr  (refill_head_attr),
        .refill_take       (refill_take),
        .refill_accepted        (refill_accepted),
        .refill_accepted_vpn    (refill_accepted_vpn),
        .refill_accepted_asid   (refill_accepted_asid),
        .refill_accepted_vmid   (refill_accepted_vmid),
        .refill_accepted_size   (refill_accepted_size),
        .refill_accepted_global (refill_accepted_global)
    );

    // ------------------------------------------------------------------------
    // Maintenance
    // ------------------------------------------------------------------------

    dtlb_maintenance u_maintenance (
        .core_clk           (core_clk),
        .core_rst_n         (core_reset_n),
        .scan_en            (scan_en),
        .refill_pending     (refill_pending),
        .refill_head_vpn    (refill_head_vpn),
        .refill_head_asid   (refill_head_asid),
        .refill_head_vmid   (refill_head_vmid),
        .refill_head_size   (refill_head_size),
        .refill_head_ppn    (refill_head_ppn),
        .refill_head_attr   (refill_head_attr),
        .refill_take        (refill_take),
        .command_valid      (core_command_valid),
        .command_opcode     (core_command_opcode),
        .command_argument   (core_command_argument),
        .command_vpn        (core_command_vpn),
        .command_asid       (core_command_asid),
        .command_vmid       (core_command_vmid),
        .command_bank       (core_command_bank),
        .command_index      (core_command_index),
        .command_accept     (core_command_accept),
        .command_done       (core_command_done),
        .response_tag_valid (response_tag_valid),
        .response_vpn       (response_vpn),
        .response_asid      (response_asid),
        .response_vmid      (response_vmid),
        .response_size      (response_size),
        .response_global    (response_global),
        .response_parity    (response_parity),
        .response_ppn       (response_ppn),
        .response_attr      (response_attr),
        .response_log_seen  (response_log_seen),
        .response_log_count (response_log_count),
        .response_log_bank  (response_log_bank),
        .response_log_index (response_log_index),
        .reserve_valid      (reserve_valid),
        .reserve_bank       (reserve_bank),
        .reserve_ack        (reserve_ack),
        .maint_op           (maint_op),
        .maint_kind         (maint_kind),
        .maint_vpn          (maint_vpn),
        .maint_asid         (maint_asid),
        .maint_vmid         (maint_vmid),
        .maint_size         (maint_size),
        .maint_ppn          (maint_ppn),
        .maint_attr         (maint_attr),
        .maint_index        (maint_index),
        .maint_inject       (maint_inject),
        .entry_valid        (entry_valid),
        .entry_tag_valid    (entry_tag_valid),
        .entry_vpn          (entry_vpn),
        .entry_asid         (entry_asid),
        .entry_vmid         (entry_vmid),
        .entry_size         (entry_size),
        .entry_global       (entry_global),
        .entry_parity       (entry_parity),
        .entry_ppn          (entry_ppn),
        .entry_attr         (entry_attr),
        .entry_error        (entry_error),
        .entry_error_index  (entry_error_index)
    );

    // ------------------------------------------------------------------------
    // Clock domain crossing
    // ------------------------------------------------------------------------

    dtlb_cdc_bridge u_cdc_bridge (
        .scan_en               (scan_en),
        .fabric_clk            (fabric_clk),
        .fabric_rst_n          (fabric_reset_n),
        .command_start         (command_start),
        .command_opcode        (command_opcode),
        .command_argument      (command_argument),
        .command_vpn           (invalidate_vpn),
        .command_asid          (invalidate_asid),
        .command_vmid          (invalidate_vmid),
        .command_bank          (entry_bank),
        .command_index         (entry_index),
        .command_done          (command_done),
        .command_error         (command_error),
        .core_ready            (core_ready),
        .core_clk              (core_clk),
        .core_rst_n            (core_reset_n),
        .core_command_valid    (core_command_valid),
        .core_command_opcode   (core_command_opcode),
        .core_command_argument (core_command_argument),
        .core_command_vpn      (core_command_vpn),
        .core_command_asid     (core_command_asid),
        .core_command_vmid     (core_command_vmid),
        .core_command_bank     (core_command_bank),
        .core_command_index    (core_command_index),
        .core_command_accept   (core_command_accept),
        .core_command_done     (core_command_done)
    );

    // ------------------------------------------------------------------------
    // AHB-Lite slave
    // ------------------------------------------------------------------------

    dtlb_ahb_slave #(
        .ENTRIES (BANK_ENTRIES)
    ) u_ahb_slave (
        .fabric_clk         (fabric_clk),
        .fabric_rst_n       (fabric_reset_n),
        .scan_en            (scan_en),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hresp          (ahb_hresp),
        .ahb_hrdata         (ahb_hrdata),
        .core_ready         (core_ready),
        .command_start      (command_start),
        .command_opcode     (command_opcode),
        .command_argument   (command_argument),
        .command_done       (command_done),
        .command_error      (command_error),
        .invalidate_vpn     (invalidate_vpn),
        .invalidate_asid    (invalidate_asid),
        .invalidate_vmid    (invalidate_vmid),
        .entry_bank         (entry_bank),
        .entry_index        (entry_index),
        .response_tag_valid (response_tag_valid),
        .response_vpn       (response_vpn),
        .response_asid      (response_asid),
        .response_vmid      (response_vmid),
        .response_size      (response_size),
        .response_global    (response_global),
        .response_parity    (response_parity),
        .response_ppn       (response_ppn),
        .response_attr      (response_attr),
        .response_log_seen  (response_log_seen),
        .response_log_count (response_log_count),
        .response_log_bank  (response_log_bank),
        .response_log_index (response_log_index)
    );

endmodule
