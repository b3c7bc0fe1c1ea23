// Two received frames of up to 2,048 bytes, held as big-endian 16-bit words
// that read back two cycles after their address. The slots form a two-entry
// ring: the MAC writes the slot at the write pointer and commits or discards
// it at the end of the frame, the parser reads committed frames in arrival
// order and releases each when done.
module frame_buffer (
    input  logic        clk,
    input  logic        reset,

    output logic        write_ready,
    input  logic        write_en,
    input  logic [9:0]  write_address,
    input  logic [15:0] write_data,
    input  logic        write_commit,
    input  logic [10:0] write_length,

    output logic        read_valid,
    output logic [10:0] read_length,
    input  logic        read_en,
    input  logic [9:0]  read_address,
    output logic [15:0] read_data,
    input  logic        read_release
);
    logic        write_slot;
    logic        read_slot;
    logic [1:0]  held;
    logic [10:0] length [2];

    assign write_ready = held != 2'd2;
    assign read_valid  = held != 2'd0;
    assign read_length = length[read_slot];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            write_slot <= 1'b0;
            read_slot  <= 1'b0;
            held       <= '0;
            length[0]  <= '0;
            length[1]  <= '0;
        end else begin
            if (write_commit && write_ready) begin
                length[write_slot] <= write_length;
                write_slot         <= ~write_slot;
            end
            if (read_release && read_valid)
                read_slot <= ~read_slot;

            case ({write_commit && write_ready, read_release && read_valid})
                2'b10:   held <= held + 1'b1;
                2'b01:   held <= held - 1'b1;
                default: held <= held;
            endcase
        end
    end

    ethernet_ram #(.WIDTH(16), .DEPTH(2048)) storage (
        .clk, .wr_en(write_en && write_ready), .wr_addr({write_slot, write_address}),
        .wr_data(write_data),
        .rd_en(read_en), .rd_addr({read_slot, read_address}), .rd_data(read_data)
    );
endmodule
