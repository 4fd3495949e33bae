// =============================================================================
// ehxplll_model.v          EHXPLLL behavioural model for RTL simulation
// =============================================================================

`timescale 1ps / 1ps

// The module carries the primitive name, so the file name differs from it.
// It is a behavioural model, so blocking timing code and unused primitive
// pins and parameters are expected.
// Outputs follow the divider and phase parameters from the measured CLKI
// period. LOCK rises after LOCK_CYCLES stable input periods and falls when
// the input period moves by more than 1% or RST is asserted, or for a time
// given to lose_lock. The outputs stop low while the model is out of lock,
// and hold_lock keeps LOCK low for a while with the outputs running. Dynamic
// phase adjustment and the ENCLK gates are not modelled.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */
module EHXPLLL (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    parameter CLKI_DIV         = 1;
    parameter CLKFB_DIV        = 1;
    parameter CLKOP_DIV        = 8;
    parameter CLKOS_DIV        = 8;
    parameter CLKOS2_DIV       = 8;
    parameter CLKOS3_DIV       = 8;
    parameter CLKOP_ENABLE     = "ENABLED";
    parameter CLKOS_ENABLE     = "DISABLED";
    parameter CLKOS2_ENABLE    = "DISABLED";
    parameter CLKOS3_ENABLE    = "DISABLED";
    parameter CLKOP_CPHASE     = 0;
    parameter CLKOS_CPHASE     = 0;
    parameter CLKOS2_CPHASE    = 0;
    parameter CLKOS3_CPHASE    = 0;
    parameter CLKOP_FPHASE     = 0;
    parameter CLKOS_FPHASE     = 0;
    parameter CLKOS2_FPHASE    = 0;
    parameter CLKOS3_FPHASE    = 0;
    parameter FEEDBK_PATH      = "CLKOP";
    parameter CLKOP_TRIM_POL   = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL   = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA  = "DIVA";
    parameter OUTDIVIDER_MUXB  = "DIVB";
    parameter OUTDIVIDER_MUXC  = "DIVC";
    parameter OUTDIVIDER_MUXD  = "DIVD";
    parameter PLL_LOCK_MODE    = 0;
    parameter PLL_LOCK_DELAY   = 200;
    parameter STDBY_ENABLE     = "DISABLED";
    parameter REFIN_RESET      = "DISABLED";
    parameter SYNC_ENABLE      = "DISABLED";
    parameter INT_LOCK_STICKY  = "ENABLED";
    parameter DPHASE_SOURCE    = "DISABLED";
    parameter PLLRST_ENA       = "DISABLED";
    parameter INTFB_WAKE       = "DISABLED";
    parameter LOCK_CYCLES      = 16;

    localparam FEEDBACK_DIV =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

    reg locked;
    reg lock_held;

    assign LOCK     = locked && !lock_held;
    assign INTLOCK  = locked && !lock_held;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

    // -------------------------------------------------------------------------
    // Input period and lock
    // -------------------------------------------------------------------------

    realtime last_edge;
    realtime period;
    realtime locked_period;
    realtime vco_period;
    realtime start_time;
    realtime hold_until;
    realtime lock_held_until;
    integer  stable;
    integer  generation;

    initial begin
        last_edge     = 0.0;
        period        = 0.0;
        locked_period = 0.0;
        vco_period    = 0.0;
        start_time    = 0.0;
        hold_until    = 0.0;
        lock_held_until = 0.0;
        stable        = 0;
        generation    = 0;
        locked    = 1'b0;
        lock_held = 1'b0;
        CLKOP  = 1'b0;
        CLKOS  = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            locked = 1'b0;
            stable = 0;
            generation = generation + 1;
        end else begin
            if (last_edge > 0.0) begin
                if (period > 0.0 && (($realtime - last_edge) > period * 1.01 ||
                                     ($realtime - last_edge) < period * 0.99)) begin
                    stable = 0;
                    if (locked) begin
                        locked = 1'b0;
                        generation = generation + 1;
                    end
                end else
                    stable = stable + 1;
                period = $realtime - last_edge;
            end
            last_edge = $realtime;
            if ($realtime < hold_until)
                stable = 0;
            if (!locked && stable >= LOCK_CYCLES) begin
                locked_period = period;
                vco_period = period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
                start_time = $realtime;
                generation = generation + 1;
                locked = 1'b1;
            end
        end
    end

    // Lock lost for hold_ns, as on a disturbance of the reference. LOCK
    // returns LOCK_CYCLES input periods after the hold ends.
    task lose_lock;
        input integer hold_ns;
        begin
            hold_until = $realtime + hold_ns * 1000.0;
            stable     = 0;
            if (locked) begin
                locked     = 1'b0;
                generation = generation + 1;
            end
        end
    endtask

    // LOCK held low for hold_ns while the outputs run, as a PLL that reports
    // lock late. It rises at the first CLKI edge after both the hold and the
    // model's own lock.
    task hold_lock;
        input integer hold_ns;
        begin
            lock_held_until = $realtime + hold_ns * 1000.0;
            lock_held       = 1'b1;
        end
    endtask

    always @(posedge CLKI)
        if (lock_held && $realtime >= lock_held_until)
            lock_held = 1'b0;

    // -------------------------------------------------------------------------
    // Outputs, all aligned to the CLKI edge that set LOCK
    // -------------------------------------------------------------------------

    task automatic run_output;
        input integer  which;
        input integer  divider;
        input integer  coarse;
        input integer  fine;
        input integer  run;
        realtime       half;
        realtime       offset;
        reg            level;
        begin
            half   = vco_period * divider / 2.0;
            offset = vco_period * ((coarse - (divider - 1)) + fine / 8.0);
            offset = offset - vco_period * ((CLKOP_CPHASE - (CLKOP_DIV - 1)) + CLKOP_FPHASE / 8.0);
            while (offset < 0.0)
                offset = offset + 2.0 * half;
            level = 1'b0;
            #(offset);
            while (run == generation && locked) begin
                level = !level;
                case (which)
                    0: CLKOP  = level;
                    1: CLKOS  = level;
                    2: CLKOS2 = level;
                    default: CLKOS3 = level;
                endcase
                #(half);
            end
            case (which)
                0: CLKOP  = 1'b0;
                1: CLKOS  = 1'b0;
                2: CLKOS2 = 1'b0;
                default: CLKOS3 = 1'b0;
            endcase
        end
    endtask

    always @(posedge locked)
        if (CLKOP_ENABLE == "ENABLED")
            run_output(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, generation);

    always @(posedge locked)
        if (CLKOS_ENABLE == "ENABLED")
            run_output(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, generation);

    always @(posedge locked)
        if (CLKOS2_ENABLE == "ENABLED")
            run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, generation);

    always @(posedge locked)
        if (CLKOS3_ENABLE == "ENABLED")
            run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, generation);

endmodule
