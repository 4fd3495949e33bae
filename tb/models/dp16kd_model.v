// =============================================================================
// dp16kd_model.v           DP16KD block RAM model for netlist simulation
// =============================================================================

`timescale 1ns / 1ps

// Covers the configurations synth_ecp5 writes for the SRAM wrappers: equal
// port widths of 1, 2, 4, 9 or 18 (true dual port) or 36 (pseudo dual port,
// write on A, read on B), NOREG outputs and chip selects decoded as 0b000.
// Any other setting stops the simulation. A read of a word that the other
// port writes at the same clock edge returns X, because the collision result
// of the block is not defined. Outputs change 1 ps after the clock edge.

module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    input  ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    input  ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    parameter DATA_WIDTH_A        = 18;
    parameter DATA_WIDTH_B        = 18;
    parameter REGMODE_A           = "NOREG";
    parameter REGMODE_B           = "NOREG";
    parameter RESETMODE           = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A          = "0b000";
    parameter CSDECODE_B          = "0b000";
    parameter WRITEMODE_A         = "NORMAL";
    parameter WRITEMODE_B         = "NORMAL";
    parameter CLKAMUX             = "CLKA";
    parameter CLKBMUX             = "CLKB";
    parameter GSR                 = "ENABLED";
    parameter [319:0] INITVAL_00 = 320'd0;
    parameter [319:0] INITVAL_01 = 320'd0;
    parameter [319:0] INITVAL_02 = 320'd0;
    parameter [319:0] INITVAL_03 = 320'd0;
    parameter [319:0] INITVAL_04 = 320'd0;
    parameter [319:0] INITVAL_05 = 320'd0;
    parameter [319:0] INITVAL_06 = 320'd0;
    parameter [319:0] INITVAL_07 = 320'd0;
    parameter [319:0] INITVAL_08 = 320'd0;
    parameter [319:0] INITVAL_09 = 320'd0;
    parameter [319:0] INITVAL_0A = 320'd0;
    parameter [319:0] INITVAL_0B = 320'd0;
    parameter [319:0] INITVAL_0C = 320'd0;
    parameter [319:0] INITVAL_0D = 320'd0;
    parameter [319:0] INITVAL_0E = 320'd0;
    parameter [319:0] INITVAL_0F = 320'd0;
    parameter [319:0] INITVAL_10 = 320'd0;
    parameter [319:0] INITVAL_11 = 320'd0;
    parameter [319:0] INITVAL_12 = 320'd0;
    parameter [319:0] INITVAL_13 = 320'd0;
    parameter [319:0] INITVAL_14 = 320'd0;
    parameter [319:0] INITVAL_15 = 320'd0;
    parameter [319:0] INITVAL_16 = 320'd0;
    parameter [319:0] INITVAL_17 = 320'd0;
    parameter [319:0] INITVAL_18 = 320'd0;
    parameter [319:0] INITVAL_19 = 320'd0;
    parameter [319:0] INITVAL_1A = 320'd0;
    parameter [319:0] INITVAL_1B = 320'd0;
    parameter [319:0] INITVAL_1C = 320'd0;
    parameter [319:0] INITVAL_1D = 320'd0;
    parameter [319:0] INITVAL_1E = 320'd0;
    parameter [319:0] INITVAL_1F = 320'd0;
    parameter [319:0] INITVAL_20 = 320'd0;
    parameter [319:0] INITVAL_21 = 320'd0;
    parameter [319:0] INITVAL_22 = 320'd0;
    parameter [319:0] INITVAL_23 = 320'd0;
    parameter [319:0] INITVAL_24 = 320'd0;
    parameter [319:0] INITVAL_25 = 320'd0;
    parameter [319:0] INITVAL_26 = 320'd0;
    parameter [319:0] INITVAL_27 = 320'd0;
    parameter [319:0] INITVAL_28 = 320'd0;
    parameter [319:0] INITVAL_29 = 320'd0;
    parameter [319:0] INITVAL_2A = 320'd0;
    parameter [319:0] INITVAL_2B = 320'd0;
    parameter [319:0] INITVAL_2C = 320'd0;
    parameter [319:0] INITVAL_2D = 320'd0;
    parameter [319:0] INITVAL_2E = 320'd0;
    parameter [319:0] INITVAL_2F = 320'd0;
    parameter [319:0] INITVAL_30 = 320'd0;
    parameter [319:0] INITVAL_31 = 320'd0;
    parameter [319:0] INITVAL_32 = 320'd0;
    parameter [319:0] INITVAL_33 = 320'd0;
    parameter [319:0] INITVAL_34 = 320'd0;
    parameter [319:0] INITVAL_35 = 320'd0;
    parameter [319:0] INITVAL_36 = 320'd0;
    parameter [319:0] INITVAL_37 = 320'd0;
    parameter [319:0] INITVAL_38 = 320'd0;
    parameter [319:0] INITVAL_39 = 320'd0;
    parameter [319:0] INITVAL_3A = 320'd0;
    parameter [319:0] INITVAL_3B = 320'd0;
    parameter [319:0] INITVAL_3C = 320'd0;
    parameter [319:0] INITVAL_3D = 320'd0;
    parameter [319:0] INITVAL_3E = 320'd0;
    parameter [319:0] INITVAL_3F = 320'd0;

    localparam [64*320-1:0] INIT_ALL = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10, INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------

    localparam PSEUDO_DUAL = (DATA_WIDTH_A == 36);

    initial begin
        if (!((DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) ||
              (DATA_WIDTH_A == DATA_WIDTH_B &&
               (DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4 ||
                DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18))) ||
            REGMODE_A != "NOREG" || REGMODE_B != "NOREG" ||
            (RESETMODE != "SYNC" && RESETMODE != "ASYNC") ||
            CSDECODE_A != "0b000" || CSDECODE_B != "0b000") begin
            $display("DP16KD model: unsupported configuration in %m");
            $finish(1);
        end
        if (DATA_WIDTH_A < 9 && INIT_ALL != 0) begin
            $display("DP16KD model: initial contents need width 9 or more in %m");
            $finish(1);
        end
    end

    // -------------------------------------------------------------------------
    // Storage, 1024 words of 18 bits
    // -------------------------------------------------------------------------

    reg [17:0] memory [0:1023];
    integer word;

    initial
        for (word = 0; word < 1024; word = word + 1)
            memory[word] = INIT_ALL[(word / 16) * 320 + (word % 16) * 20 +: 18];

    wire        clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire        clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                             ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                             ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

    // Bit position of a port access and its width in the 18-bit word view
    function integer first_bit;
        input integer width;
        input [13:0]  address;
        begin
            case (width)
                36:      first_bit = address[13:5] * 36;
                18:      first_bit = address[13:4] * 18;
                9:       first_bit = address[13:3] * 9;
                default: first_bit = (address >> (width == 4 ? 2 : width == 2 ? 1 : 0)) * width;
            endcase
        end
    endfunction

    function [35:0] read_bits;
        input integer first;
        input integer width;
        integer i;
        begin
            read_bits = 36'd0;
            for (i = 0; i < width; i = i + 1)
                read_bits[i] = memory[(first + i) / 18][(first + i) % 18];
        end
    endfunction

    // -------------------------------------------------------------------------
    // Ports
    // -------------------------------------------------------------------------

    reg [17:0] out_a = 18'd0;
    reg [17:0] out_b = 18'd0;
    reg [35:0] old_a, old_b, written_a, written_b, mask_a, mask_b;
    integer    first_a, first_b, width_a, width_b, i;
    time       write_time_a = -1, write_time_b = -1, read_time_a = -1, read_time_b = -1;
    reg        write_a, write_b;

    always @(posedge clock_a) begin
        width_a = DATA_WIDTH_A;
        first_a = first_bit(width_a, address_a);
        old_a   = read_bits(first_a, width_a);
        if (PSEUDO_DUAL) begin
            written_a = {data_b, data_a};
            mask_a    = {{9{ADA3}}, {9{ADA2}}, {9{ADA1}}, {9{ADA0}}};
            write_a   = CEA && WEA && mask_a != 0;
        end else begin
            written_a = {18'd0, data_a};
            mask_a    = (width_a == 18) ? {18'd0, {9{ADA1}}, {9{ADA0}}} : {36{1'b1}};
            write_a   = CEA && WEA && mask_a != 0;
        end
        if (write_a) begin
            write_time_a = $time;
            for (i = 0; i < width_a; i = i + 1)
                if (mask_a[i])
                    memory[(first_a + i) / 18][(first_a + i) % 18] <= written_a[i];
        end
        if (CEA && !PSEUDO_DUAL) begin
            read_time_a = $time;
            #0.001;
            if (RSTA)
                out_a = 18'd0;
            else if (write_a && WRITEMODE_A == "NORMAL")
                out_a = out_a;
            else if (write_a && WRITEMODE_A == "WRITETHROUGH")
                out_a = written_a[17:0];
            else if (write_time_b == read_time_a && first_b == first_a)
                out_a = 18'bx;
            else
                out_a = old_a[17:0];
        end
    end

    always @(posedge clock_b) begin
        width_b = DATA_WIDTH_B;
        first_b = first_bit(width_b, address_b);
        old_b   = read_bits(first_b, width_b);
        written_b = {18'd0, data_b};
        mask_b    = (width_b == 18) ? {18'd0, {9{ADB1}}, {9{ADB0}}} : {36{1'b1}};
        write_b   = CEB && WEB && !PSEUDO_DUAL && mask_b != 0;
        if (write_b) begin
            write_time_b = $time;
            for (i = 0; i < width_b; i = i + 1)
                if (mask_b[i])
                    memory[(first_b + i) / 18][(first_b + i) % 18] <= written_b[i];
        end
        if (CEB) begin
            read_time_b = $time;
            #0.001;
            if (RSTB) begin
                out_b = 18'd0;
                if (PSEUDO_DUAL)
                    out_a = 18'd0;
            end else if (write_b && WRITEMODE_B == "NORMAL")
                out_b = out_b;
            else if (write_b && WRITEMODE_B == "WRITETHROUGH")
                out_b = written_b[17:0];
            else if (write_time_a == read_time_b && first_a == first_b)
                {out_b, out_a} = PSEUDO_DUAL ? 36'bx : {18'bx, out_a};
            else if (PSEUDO_DUAL)
                {out_b, out_a} = old_b;
            else
                out_b = old_b[17:0];
        end
    end

    always @(posedge RSTA)
        if (RESETMODE == "ASYNC" && !PSEUDO_DUAL)
            out_a = 18'd0;

    always @(posedge RSTB)
        if (RESETMODE == "ASYNC") begin
            out_b = 18'd0;
            if (PSEUDO_DUAL)
                out_a = 18'd0;
        end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
