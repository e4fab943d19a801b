// ============================================================================
// reset_x_tb.sv
// Four-state reset testbench for the gate-level netlist
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CLK_PERIOD_NS     = 8.333;
    localparam real PHY_CLK_PERIOD_NS = 20.0;

    // Minimum reset lengths of the interface specification, section 2.2
    localparam int RST_CLK_CYCLES     = 12;
    localparam int RST_PHY_CYCLES     = 5;
    localparam int PHY_RST_CLK_CYCLES = 24;
    localparam int PHY_RST_PHY_CYCLES = 10;

    // The tag sweep after rst_n ends within 260 cycles (section 2.3)
    localparam int SWEEP_CYCLES = 260;
    localparam int AFTER_CYCLES = 16;

    logic clk       = 1'b0;
    logic phy_clk   = 1'b0;
    logic rst_n     = 1'b0;
    logic phy_rst_n = 1'b0;

    always #(CLK_PERIOD_NS / 2) clk = ~clk;

    // The PHY clock starts out of phase with clk.
    initial begin
        #3.1;
        forever #(PHY_CLK_PERIOD_NS / 2) phy_clk = ~phy_clk;
    end

    // ------------------------------------------------------------------------
    // Inputs, unknown until driven idle
    // ------------------------------------------------------------------------
    logic        test_mode    = 1'bx;
    logic        scan_en      = 1'bx;
    logic [8:0]  scan_in      = 'x;
    logic        ahbc_hsel    = 1'bx;
    logic [31:0] ahbc_haddr   = 'x;
    logic [1:0]  ahbc_htrans  = 'x;
    logic        ahbc_hwrite  = 1'bx;
    logic [2:0]  ahbc_hsize   = 'x;
    logic        ahbc_hready  = 1'bx;
    logic        ahbs_hsel    = 1'bx;
    logic [31:0] ahbs_haddr   = 'x;
    logic [1:0]  ahbs_htrans  = 'x;
    logic        ahbs_hwrite  = 1'bx;
    logic [2:0]  ahbs_hsize   = 'x;
    logic        ahbs_hready  = 1'bx;
    logic        cfg_valid    = 1'bx;
    logic [31:0] cfg_data     = 'x;
    logic [15:0] phy_rx_data  = 'x;
    logic        phy_rx_valid = 1'bx;

    wire         ahbc_hreadyout;
    wire         ahbc_hresp;
    wire  [31:0] ahbc_hrdata;
    wire         ahbs_hreadyout;
    wire         ahbs_hresp;
    wire  [31:0] ahbs_hrdata;
    wire         cfg_ready;
    wire         cfg_error;
    wire         phy_cs_n;
    wire  [15:0] phy_tx_data;
    wire         phy_tx_oe;
    wire  [8:0]  scan_out;

    awasa_xip dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ahbc_hsel      (ahbc_hsel),
        .ahbc_haddr     (ahbc_haddr),
        .ahbc_htrans    (ahbc_htrans),
        .ahbc_hwrite    (ahbc_hwrite),
        .ahbc_hsize     (ahbc_hsize),
        .ahbc_hready    (ahbc_hready),
        .ahbc_hreadyout (ahbc_hreadyout),
        .ahbc_hresp     (ahbc_hresp),
        .ahbc_hrdata    (ahbc_hrdata),
        .ahbs_hsel      (ahbs_hsel),
        .ahbs_haddr     (ahbs_haddr),
        .ahbs_htrans    (ahbs_htrans),
        .ahbs_hwrite    (ahbs_hwrite),
        .ahbs_hsize     (ahbs_hsize),
        .ahbs_hready    (ahbs_hready),
        .ahbs_hreadyout (ahbs_hreadyout),
        .ahbs_hresp     (ahbs_hresp),
        .ahbs_hrdata    (ahbs_hrdata),
        .cfg_valid      (cfg_valid),
        .cfg_data       (cfg_data),
        .cfg_ready      (cfg_ready),
        .cfg_error      (cfg_error),
        .phy_clk        (phy_clk),
        .phy_rst_n      (phy_rst_n),
        .phy_rx_data    (phy_rx_data),
        .phy_rx_valid   (phy_rx_valid),
        .phy_cs_n       (phy_cs_n),
        .phy_tx_data    (phy_tx_data),
        .phy_tx_oe      (phy_tx_oe)
    );

    // ------------------------------------------------------------------------
    // Checked outputs
    // ------------------------------------------------------------------------
    // Every functional output is checked, data included: hrdata is zero in
    // every cycle that completes no OKAY read, and phy_tx_data is zero while
    // phy_cs_n is high. scan_out is left out because it is defined only in
    // shift and shows the last flop of its chain in operation, which may be
    // a data flop without reset.
    localparam int CORE_BITS = 70;
    localparam int PHY_BITS  = 18;

    wire [CORE_BITS-1:0] core_outputs = {ahbc_hreadyout, ahbc_hresp, ahbc_hrdata,
                                         ahbs_hreadyout, ahbs_hresp, ahbs_hrdata,
                                         cfg_ready, cfg_error};
    wire [PHY_BITS-1:0]  phy_outputs  = {phy_cs_n, phy_tx_oe, phy_tx_data};

    function automatic string core_name(input int index);
        if (index == 69) return "ahbc_hreadyout";
        if (index == 68) return "ahbc_hresp";
        if (index >= 36) return $sformatf("ahbc_hrdata[%0d]", index - 36);
        if (index == 35) return "ahbs_hreadyout";
        if (index == 34) return "ahbs_hresp";
        if (index >= 2)  return $sformatf("ahbs_hrdata[%0d]", index - 2);
        if (index == 1)  return "cfg_ready";
        return "cfg_error";
    endfunction

    function automatic string phy_name(input int index);
        if (index == 17) return "phy_cs_n";
        if (index == 16) return "phy_tx_oe";
        return $sformatf("phy_tx_data[%0d]", index);
    endfunction

    // Each output bit is reported once, at its first unknown sample. Outputs
    // are sampled at the falling edge of their own clock.
    bit [CORE_BITS-1:0] core_failed = '0;
    bit [PHY_BITS-1:0]  phy_failed  = '0;
    bit        core_checking = 1'b0;
    bit        phy_checking  = 1'b0;
    int        core_samples  = 0;
    int        phy_samples   = 0;

    always @(negedge clk) begin
        if (core_checking) begin
            core_samples++;
            for (int k = 0; k < CORE_BITS; k++) begin
                if ((core_outputs[k] === 1'bx || core_outputs[k] === 1'bz) && !core_failed[k]) begin
                    core_failed[k] = 1'b1;
                    $display("FAIL: %s is %b at %0.3f ns", core_name(k), core_outputs[k], $realtime);
                end
            end
        end
    end

    always @(negedge phy_clk) begin
        if (phy_checking) begin
            phy_samples++;
            for (int k = 0; k < PHY_BITS; k++) begin
                if ((phy_outputs[k] === 1'bx || phy_outputs[k] === 1'bz) && !phy_failed[k]) begin
                    phy_failed[k] = 1'b1;
                    $display("FAIL: %s is %b at %0.3f ns", phy_name(k), phy_outputs[k], $realtime);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // Both resets are asserted before the first clock edge. Each is released
    // one nanosecond after the rising edge of its own clock at which it has
    // been low for both of its minimum cycle counts.
    int clk_edges = 0;
    int phy_edges = 0;

    always @(posedge clk)     clk_edges++;
    always @(posedge phy_clk) phy_edges++;

    initial begin
        int cycles;
        cycles = 0;
        while (cycles < RST_CLK_CYCLES || phy_edges < RST_PHY_CYCLES) begin
            @(posedge clk);
            cycles++;
        end
        #1.0 rst_n = 1'b1;
        $display("rst_n released at %0.3f ns after %0d clk and %0d phy_clk edges",
                 $realtime, cycles, phy_edges);
        @(posedge clk);
        core_checking = 1'b1;
    end

    initial begin
        int cycles;
        cycles = 0;
        while (cycles < PHY_RST_PHY_CYCLES || clk_edges < PHY_RST_CLK_CYCLES) begin
            @(posedge phy_clk);
            cycles++;
        end
        #1.0 phy_rst_n = 1'b1;
        $display("phy_rst_n released at %0.3f ns after %0d clk and %0d phy_clk edges",
                 $realtime, clk_edges, cycles);
        @(posedge phy_clk);
        phy_checking = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Idle values
    // ------------------------------------------------------------------------
    // The inputs stay unknown for the first two clk cycles of reset and then
    // take the values of an idle system: no transfer, no configuration word,
    // no read data, operation mode.
    initial begin
        repeat (2) @(posedge clk);
        #1.0;
        test_mode    = 1'b0;
        scan_en      = 1'b0;
        scan_in      = '0;
        ahbc_hsel    = 1'b0;
        ahbc_haddr   = '0;
        ahbc_htrans  = 2'b00;
        ahbc_hwrite  = 1'b0;
        ahbc_hsize   = 3'b010;
        ahbc_hready  = 1'b1;
        ahbs_hsel    = 1'b0;
        ahbs_haddr   = '0;
        ahbs_htrans  = 2'b00;
        ahbs_hwrite  = 1'b0;
        ahbs_hsize   = 3'b010;
        ahbs_hready  = 1'b1;
        cfg_valid    = 1'b0;
        cfg_data     = '0;
        phy_rx_data  = '0;
        phy_rx_valid = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Run and verdict
    // ------------------------------------------------------------------------
    // The run lasts until the tag sweep has ended, so that the block is seen
    // out of reset and idle, and then a few cycles more.
    int sweep_cycles = -1;

    initial begin
        int failures;
        wait (rst_n === 1'b1);
        for (int cycle = 1; cycle <= SWEEP_CYCLES && sweep_cycles < 0; cycle++) begin
            @(negedge clk);
            if (cfg_ready === 1'b1) sweep_cycles = cycle;
        end
        repeat (AFTER_CYCLES) @(negedge clk);
        wait (phy_checking);
        repeat (4) @(negedge phy_clk);

        failures = 0;
        for (int k = 0; k < CORE_BITS; k++) failures += core_failed[k];
        for (int k = 0; k < PHY_BITS; k++) failures += phy_failed[k];
        if (sweep_cycles < 0) begin
            $display("FAIL: cfg_ready did not rise within %0d cycles after rst_n", SWEEP_CYCLES);
            failures++;
        end else begin
            $display("cfg_ready rose %0d cycles after rst_n", sweep_cycles);
        end
        if (core_samples == 0 || phy_samples == 0) begin
            $display("FAIL: no output sample taken");
            failures++;
        end
        $display("outputs checked: %0d bits, %0d clk and %0d phy_clk samples", CORE_BITS + PHY_BITS, core_samples, phy_samples);
        if (failures) begin
            $display("reset_x: %0d failures", failures);
            $fatal(1);
        end
        $display("reset_x: pass");
        $finish;
    end

    // A run that hangs fails.
    initial begin
        #20000;
        $display("FAIL: time-out");
        $fatal(1);
    end

endmodule
