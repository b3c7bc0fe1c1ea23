// Receive ring of 4,096 bytes, 1,024 words of four bytes in two EBRs, with a
// descriptor FIFO. The MAC writes each frame as 16-bit words behind the
// committed write pointer and commits it at its end, which pushes the
// frame's length and end and moves the pointer there. A frame that is not
// committed is written over by the next one, and committed frames lie back
// to back, so the frame at the head starts where the last released one
// ended. Both sides address 16-bit words from the frame's start, and read
// data arrives five cycles after its address.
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
    // A frame starts only with room for the longest one, 1,518 bytes or 380
    // words, so at most 644 words may be held at its start.
    localparam int RING_WORDS  = 1024;
    localparam int FRAME_WORDS = 380;
    localparam int DESCRIPTORS = 16;

    // pointers in ring words, with a lap bit
    logic [10:0] write_pointer;
    logic [10:0] read_pointer;
    logic [10:0] held_words;
    logic [4:0]  held_frames;

    // descriptors: frame end [21:11], length [10:0]
    logic [21:0] descriptors [DESCRIPTORS];
    logic [3:0]  descriptor_write;
    logic [3:0]  descriptor_read;
    logic [10:0] head_end;

    logic        release_frame;

    // ring ports
    logic        ring_write;
    logic [10:0] ring_write_word;
    logic [31:0] ring_write_data;
    logic [15:0] high_half;
    logic [10:0] frame_end;
    logic        ring_read;
    logic [9:0]  ring_read_word;
    logic [3:0]  half;
    logic [31:0] ring_read_data;

    assign release_frame = read_release && read_valid;
    assign held_words    = write_pointer - read_pointer;

    // The room flag lags a commit by two cycles, which the inter-frame gap
    // and preamble cover many times over. The head outputs lag a release by
    // one cycle, and the parser waits three cycles between frames.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            write_pointer    <= '0;
            read_pointer     <= '0;
            held_frames      <= '0;
            descriptor_write <= '0;
            descriptor_read  <= '0;
            write_ready      <= 1'b0;
            read_valid       <= 1'b0;
            read_length      <= '0;
            head_end         <= '0;
        end else begin
            if (write_commit) begin
                write_pointer    <= frame_end;
                descriptor_write <= descriptor_write + 1'b1;
            end
            if (release_frame) begin
                read_pointer    <= head_end;
                descriptor_read <= descriptor_read + 1'b1;
            end
            case ({write_commit, release_frame})
                2'b10:   held_frames <= held_frames + 1'b1;
                2'b01:   held_frames <= held_frames - 1'b1;
                default: held_frames <= held_frames;
            endcase

            write_ready <= held_words <= 11'(RING_WORDS - FRAME_WORDS)
                        && held_frames < 5'(DESCRIPTORS);
            read_valid  <= held_frames != '0;
            {head_end, read_length} <= descriptors[descriptor_read];
        end
    end

    always_ff @(posedge clk) begin
        if (write_commit)
            descriptors[descriptor_write] <= {frame_end, write_length};
    end

    // write side: each 16-bit word is written into its ring word, the high
    // half first with the low half zero, then the whole word
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            ring_write      <= 1'b0;
            ring_write_word <= '0;
            ring_write_data <= '0;
            high_half       <= '0;
            frame_end       <= '0;
        end else begin
            ring_write      <= write_en;
            ring_write_word <= write_pointer + 11'(write_address[9:1]);
            ring_write_data <= write_address[0] ? {high_half, write_data} : {write_data, 16'd0};
            if (write_en && !write_address[0])
                high_half <= write_data;
            // settles a cycle before the MAC's commit, which follows its last
            // write by two cycles
            if (ring_write)
                frame_end <= ring_write_word + 1'b1;
        end
    end

    // read side: ring address, EBR with its output register and the block
    // select, then the half
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            ring_read      <= 1'b0;
            ring_read_word <= '0;
            half           <= '0;
            read_data      <= '0;
        end else begin
            ring_read      <= read_en;
            ring_read_word <= read_pointer[9:0] + read_address[9:1];
            half           <= {half[2:0], read_address[0]};
            read_data      <= half[3] ? ring_read_data[15:0] : ring_read_data[31:16];
        end
    end

    ebr_sdp #(.WIDTH(32), .DEPTH(RING_WORDS)) ring (
        .wr_clk(clk), .wr_en(ring_write), .wr_addr(ring_write_word[9:0]),
        .wr_data(ring_write_data),
        .rd_clk(clk), .rd_en(ring_read), .rd_addr(ring_read_word), .rd_data(ring_read_data)
    );
endmodule
