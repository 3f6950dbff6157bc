`timescale 1ns / 1ps

// Behavioral EHXPLLL. The outputs are rebuilt from the VCO frequency at every
// CLKI rising edge, so they stay phase-aligned to CLKI, and LOCK rises after
// LOCK_CYCLES input periods. When CLKI stops for four periods the outputs
// stop low and LOCK falls. Feedback is taken from the FEEDBK_PATH setting and
// the CLKFB pin is not followed, so the model shows no feedback-path delay.
// Dynamic phase shift and standby are not modelled.
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    parameter LOCK_CYCLES = 16
) (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    /* verilator lint_off WIDTHEXPAND */
    localparam FB_OUT_DIV =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV :
        CLKOP_DIV;
    /* verilator lint_on WIDTHEXPAND */

    // Half VCO periods in one CLKI period
    localparam HALF_TICKS = 2 * CLKFB_DIV * FB_OUT_DIV / CLKI_DIV;

    function integer start_count;
        input integer div;
        input integer cphase;
        input integer fphase;
        integer offset;
        begin
            offset = 2 * ((cphase + 1) % div) + fphase / 4;
            start_count = (4 * div - offset) % (2 * div);
        end
    endfunction

    realtime last_edge;
    realtime period;
    realtime half_tick;
    integer  edges;
    integer  recent_edges;
    integer  count_op, count_os, count_os2, count_os3;
    integer  i;
    reg      running;
    reg      lock_r;
    reg      op, os, os2, os3;
    event    train;

    initial begin
        if ((2 * CLKFB_DIV * FB_OUT_DIV) % CLKI_DIV != 0) begin
            $display("EHXPLLL %m: VCO is not a whole multiple of CLKI, not modelled");
            $finish;
        end
        last_edge = 0.0;
        period = 0.0;
        half_tick = 0.0;
        edges = 0;
        recent_edges = 0;
        running = 1'b0;
        lock_r = 1'b0;
        {op, os, os2, os3} = 4'b0000;
    end

    task stop_outputs;
        begin
            edges = 0;
            running = 1'b0;
            lock_r = 1'b0;
            {op, os, os2, os3} = 4'b0000;
        end
    endtask

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            stop_outputs;
        end else begin
            recent_edges = recent_edges + 1;
            if (edges > 0)
                period = $realtime - last_edge;
            last_edge = $realtime;
            edges = edges + 1;
            if (edges >= 2) begin
                if (!running) begin
                    count_op = start_count(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
                    count_os = start_count(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
                    count_os2 = start_count(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
                    count_os3 = start_count(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
                end
                running = 1'b1;
                half_tick = period / HALF_TICKS;
                -> train;
            end
            if (edges >= LOCK_CYCLES)
                lock_r = 1'b1;
        end
    end

    // One CLKI period of output edges. The last tick falls half a VCO period
    // before the next CLKI edge, so a new train never overlaps the old one.
    always @(train) begin
        for (i = 0; i < HALF_TICKS; i = i + 1) begin
            if (running) begin
                op = count_op < CLKOP_DIV;
                os = count_os < CLKOS_DIV;
                os2 = count_os2 < CLKOS2_DIV;
                os3 = count_os3 < CLKOS3_DIV;
                count_op = (count_op + 1) % (2 * CLKOP_DIV);
                count_os = (count_os + 1) % (2 * CLKOS_DIV);
                count_os2 = (count_os2 + 1) % (2 * CLKOS2_DIV);
                count_os3 = (count_os3 + 1) % (2 * CLKOS3_DIV);
            end
            if (i < HALF_TICKS - 1)
                #(half_tick);
        end
    end

    // Loss of CLKI
    initial begin
        forever begin
            if (period > 0.0)
                #(4.0 * period);
            else
                #(1000.0);
            if (recent_edges == 0 && running)
                stop_outputs;
            recent_edges = 0;
        end
    end

    assign CLKOP = CLKOP_ENABLE == "ENABLED" ? op : 1'b0;
    assign CLKOS = CLKOS_ENABLE == "ENABLED" ? os : 1'b0;
    assign CLKOS2 = CLKOS2_ENABLE == "ENABLED" ? os2 : 1'b0;
    assign CLKOS3 = CLKOS3_ENABLE == "ENABLED" ? os3 : 1'b0;
    assign LOCK = lock_r;
    assign INTLOCK = lock_r;
    assign REFCLK = CLKI;
    assign CLKINTFB = 1'b0;

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
