// =============================================================================
// sb_crc32_byte.v  Ethernet CRC-32, one byte per step
// =============================================================================

module sb_crc32_byte (
    input  wire [31:0] crc_in,
    input  wire [7:0]  data,
    output wire [31:0] crc_out
);

    function [31:0] next_crc;
        input [31:0] crc;
        input [7:0]  value;
        integer i;
        reg [31:0] state;
        begin
            state = crc;
            for (i = 0; i < 8; i = i + 1)
                state = (state[0] ^ value[i]) ? ((state >> 1) ^ 32'hEDB88320) : (state >> 1);
            next_crc = state;
        end
    endfunction

    assign crc_out = next_crc(crc_in, data);

endmodule
