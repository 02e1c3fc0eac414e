// ============================================================================
// dtlb_tb.sv  Self-checking top-level testbench of dtlb_top
// ============================================================================

module dtlb_tb;

    import dtlb_bench_pkg::*;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    localparam int CYCLE_LIMIT = 60000;

    real    core_period_ns;
    real    fabric_period_ns;
    real    fabric_phase_ns;
    logic   core_clk;
    logic   fabric_clk;
    logic   core_rst_n;
    logic   fabric_rst_n;

    initial begin
        core_period_ns = 1.067;
        void'($value$plusargs("period_ns=%f", core_period_ns));
        core_clk = 1'b0;
        forever begin
            #(core_period_ns / 2.0 * 1ns);
            core_clk = !core_clk;
        end
    end

    // The fabric clock starts off phase with the core clock. A run may
    // change fabric_period_ns while it runs, from the next half period on.
    initial begin
        fabric_period_ns = 4.0;
        fabric_phase_ns = 0.37;
        void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
        void'($value$plusargs("fabric_phase_ns=%f", fabric_phase_ns));
        fabric_clk = 1'b0;
        #(fabric_phase_ns * 1ns);
        forever begin
            #(fabric_period_ns / 2.0 * 1ns);
            fabric_clk = !fabric_clk;
        end
    end

    // ------------------------------------------------------------------------
    // Design and bench components
    // ------------------------------------------------------------------------

    logic [11:0]  scan_out;
    logic [5:0]   req_valid;
    logic [5:0]   req_ready;
    logic [287:0] req_va;
    logic [95:0]  req_asid;
    logic [47:0]  req_vmid;
    logic [5:0]   req_user;
    logic [5:0]   resp_valid;
    logic [5:0]   resp_hit;
    logic [215:0] resp_ppn;
    logic [59:0]  resp_attr;
    logic [5:0]   resp_fault;
    logic         miss_valid;
    logic         miss_ready;
    logic [35:0]  miss_vpn;
    logic [15:0]  miss_asid;
    logic [7:0]   miss_vmid;
    logic         refill_valid;
    logic         refill_ready;
    logic [35:0]  refill_vpn;
    logic [15:0]  refill_asid;
    logic [7:0]   refill_vmid;
    logic [1:0]   refill_size;
    logic [35:0]  refill_ppn;
    logic [9:0]   refill_attr;
    logic         ahb_hsel;
    logic [7:0]   ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [31:0]  ahb_hwdata;
    logic         ahb_hready;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;

    dtlb_top dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .scan_en       (1'b0),
        .scan_in       (12'd0),
        .scan_out      (scan_out),
        .req_valid     (req_valid),
        .req_ready     (req_ready),
        .req_va        (req_va),
        .req_asid      (req_asid),
        .req_vmid      (req_vmid),
        .req_user      (req_user),
        .resp_valid    (resp_valid),
        .resp_hit      (resp_hit),
        .resp_ppn      (resp_ppn),
        .resp_attr     (resp_attr),
        .resp_fault    (resp_fault),
        .miss_valid    (miss_valid),
        .miss_ready    (miss_ready),
        .miss_vpn      (miss_vpn),
        .miss_asid     (miss_asid),
        .miss_vmid     (miss_vmid),
        .refill_valid  (refill_valid),
        .refill_ready  (refill_ready),
        .refill_vpn    (refill_vpn),
        .refill_asid   (refill_asid),
        .refill_vmid   (refill_vmid),
        .refill_size   (refill_size),
        .refill_ppn    (refill_ppn),
        .refill_attr   (refill_attr),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata)
    );

    dtlb_lsu_driver u_lsu (
        .core_clk  (core_clk),
        .req_ready (req_ready),
        .req_valid (req_valid),
        .req_va    (req_va),
        .req_asid  (req_asid),
        .req_vmid  (req_vmid),
        .req_user  (req_user)
    );

    dtlb_l2_model u_l2 (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .miss_valid   (miss_valid),
        .miss_ready   (miss_ready),
        .miss_vpn     (miss_vpn),
        .miss_asid    (miss_asid),
        .miss_vmid    (miss_vmid),
        .refill_valid (refill_valid),
        .refill_ready (refill_ready),
        .refill_vpn   (refill_vpn),
        .refill_asid  (refill_asid),
        .refill_vmid  (refill_vmid),
        .refill_size  (refill_size),
        .refill_ppn   (refill_ppn),
        .refill_attr  (refill_attr)
    );

    dtlb_fabric_master u_ahb (
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata)
    );

    dtlb_scoreboard u_scoreboard (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .req_valid    (req_valid),
        .req_ready    (req_ready),
        .req_va       (req_va),
        .req_asid     (req_asid),
        .req_vmid     (req_vmid),
        .req_user     (req_user),
        .resp_valid   (resp_valid),
        .resp_hit     (resp_hit),
        .resp_ppn     (resp_ppn),
        .resp_attr    (resp_attr),
        .resp_fault   (resp_fault),
        .miss_valid   (miss_valid),
        .miss_ready   (miss_ready),
        .miss_vpn     (miss_vpn),
        .miss_asid    (miss_asid),
        .miss_vmid    (miss_vmid),
        .refill_valid (refill_valid),
        .refill_ready (refill_ready),
        .refill_vpn   (refill_vpn),
        .refill_asid  (refill_asid),
        .refill_vmid  (refill_vmid),
        .refill_size  (refill_size),
        .refill_ppn   (refill_ppn),
        .refill_attr  (refill_attr)
    );

    dtlb_tests u_tests (
        .core_clk     (core_clk),
        .fabric_clk   (fabric_clk),
        .core_rst_n   (core_rst_n),
        .fabric_rst_n (fabric_rst_n)
    );

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (current_cycle > CYCLE_LIMIT) begin
            fail($sformatf("watchdog: run still busy after %0d core cycles", CYCLE_LIMIT));
            u_tests.conclude();
        end
        if (failures >= 20) begin
            $display("too many failures, run stopped");
            u_tests.conclude();
        end
    end

endmodule
