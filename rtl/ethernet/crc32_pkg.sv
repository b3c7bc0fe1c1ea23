// Ethernet CRC-32, reflected form, one byte per call
package crc32_pkg;
    localparam logic [31:0] CRC32_INIT       = 32'hFFFF_FFFF;
    localparam logic [31:0] CRC32_POLYNOMIAL = 32'hEDB8_8320;

    // Register value after a whole frame, FCS included, has passed through
    localparam logic [31:0] CRC32_RESIDUE    = 32'hDEBB_20E3;

    function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] value;
        value = crc;
        for (int i = 0; i < 8; i++)
            value = (value[0] ^ data[i]) ? (value >> 1) ^ CRC32_POLYNOMIAL : value >> 1;
        return value;
    endfunction
endpackage
