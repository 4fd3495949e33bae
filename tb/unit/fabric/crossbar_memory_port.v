// =============================================================================
// crossbar_memory_port.v  One channel's memory port for the crossbar testbench
// =============================================================================
`timescale 1ns/1ps

module crossbar_memory_port #(
    parameter CHANNEL = 0
) (
    input  wire        clock,
    input  wire        reset,

    input  wire        mreq_valid,
    input  wire        mreq_write,
    input  wire [20:0] mreq_address,
    output wire        mreq_grant,
    input  wire [63:0] mwdata,
    input  wire [7:0]  mwmask,
    output reg         mrdata_valid,
    output reg  [63:0] mrdata,

    output reg         beat_valid,
    output reg  [63:0] beat_data,
    output reg  [7:0]  beat_mask,
    output reg  [22:0] beat_index
);

    // Read beats are returned LATENCY cycles after the grant, four in a row
    localparam LATENCY = 18;
    localparam SLOTS   = 64;

    // Grant policy, set by the testbench: 0 at once, 1 at random, 2 every period
    integer mode   = 0;
    integer rate   = 128;
    integer period = 4;
    integer seed   = CHANNEL * 31 + 7;

    integer    cycle = 0, since_grant = 4, write_left = 0;
    integer    grants = 0, i;
    reg [22:0] write_index;
    reg        allow = 1'b0;
    reg        return_valid [0:SLOTS-1];
    reg [22:0] return_index [0:SLOTS-1];

    // Memory contents are a function of the beat index
    function [63:0] memory_word(input [22:0] index);
        reg [31:0] low, high;
        begin
            low  = {9'd0, index} * 32'h9e3779b1 ^ 32'h5bd1e995;
            low  = low ^ (low >> 13);
            high = {9'd0, index} * 32'h85ebca6b + 32'hc2b2ae35;
            high = high ^ (high >> 16);
            memory_word = {high, low};
        end
    endfunction

    assign mreq_grant = mreq_valid && allow;

    initial
        for (i = 0; i < SLOTS; i = i + 1)
            return_valid[i] = 1'b0;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            for (i = 0; i < SLOTS; i = i + 1)
                return_valid[i] = 1'b0;
            write_left   = 0;
            since_grant  = 4;
            allow        <= 1'b0;
            mrdata_valid <= 1'b0;
            mrdata       <= 64'd0;
            beat_valid   <= 1'b0;
        end else begin
            // Write beat k in grant + 1 + k
            beat_valid <= write_left > 0;
            if (write_left > 0) begin
                beat_data   <= mwdata;
                beat_mask   <= mwmask;
                beat_index  <= write_index;
                write_index = write_index + 23'd1;
                write_left  = write_left - 1;
            end

            if (mreq_valid && mreq_grant) begin
                grants      = grants + 1;
                since_grant = 0;
                if (mreq_write) begin
                    write_left  = 4;
                    write_index = {mreq_address, 2'd0};
                end else begin
                    for (i = 0; i < 4; i = i + 1) begin
                        return_valid[(cycle + LATENCY + i) % SLOTS] = 1'b1;
                        return_index[(cycle + LATENCY + i) % SLOTS] = {mreq_address, 2'd0} + i;
                    end
                end
            end else begin
                since_grant = since_grant + 1;
            end

            // At most one grant in four cycles, as the tile arbiter gives
            case (mode)
                1:       allow <= since_grant >= 3 && ($random(seed) & 127) < rate;
                2:       allow <= since_grant >= period - 1;
                default: allow <= since_grant >= 3;
            endcase

            mrdata_valid <= return_valid[(cycle + 1) % SLOTS];
            mrdata       <= memory_word(return_index[(cycle + 1) % SLOTS]);
            return_valid[(cycle + 1) % SLOTS] = 1'b0;
            cycle = cycle + 1;
        end
    end

endmodule
