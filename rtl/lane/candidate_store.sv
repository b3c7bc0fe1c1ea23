// Candidate store of one lane: its seven subbands of both slot buffers,
// written on rx_clk and read by the rebuild on dp_clk. Two 3,072 x 32
// memories hold the even and the odd coefficients, so one read returns both
// polarizations of a beam slot. Row {candidate, subband, slot} holds
// coefficients 2 slot and 2 slot + 1, and the unused subband 7 holds the
// info word (beams in the even memory, priority in the odd one). The buffer
// is the lowest address bit, which keeps the memories at 3,072 words.
module candidate_store (
    input  logic             rx_clk,
    input  logic             rx_reset,
    input  logic             cand_wr_valid,
    input  logic             cand_wr_buffer,
    input  logic [5:0]       cand_wr_index,
    input  logic             cand_wr_info,
    input  logic [2:0]       cand_wr_subband,
    input  logic [2:0]       cand_wr_coef,
    input  logic [47:0]      cand_wr_data,
    input  logic             cand_clear_valid,
    input  logic             cand_clear_buffer,

    input  logic             dp_clk,
    input  logic             rd_en,
    input  logic             rd_buffer,
    input  logic [10:0]      rd_addr,
    output logic [63:0]      rd_data,
    output logic [1:0][47:0] valid
);
    localparam logic [2:0] INFO_ROW = 3'd7;

    // lane copy of rx_reset
    // Each lane keeps its own registered copy, so the domain reset net ends
    // at one flop per lane. The copy is released one rx_clk cycle after
    // rx_reset, and lane_array's write registers are held by rx_reset
    // itself, so no write can reach this port in that cycle. The keep on the
    // process stops synthesis from merging the four copies into one flop.
    logic write_reset;

    (* keep *)
    always_ff @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset)
            write_reset <= 1'b1;
        else
            write_reset <= 1'b0;
    end

    // The write port is registered again inside the lane, because the
    // receive side sits at the top edge and the far lanes are most of the die
    // away. Only write and clear take the reset, so the reset never enters
    // the write logic as data.
    logic        write;
    logic        write_buffer;
    logic [5:0]  write_index;
    logic        write_info;
    logic [2:0]  write_subband;
    logic [2:0]  write_coef;
    logic [47:0] write_data;
    logic        clear;
    logic        clear_buffer;

    always_ff @(posedge rx_clk or posedge write_reset) begin
        if (write_reset) begin
            write <= 1'b0;
            clear <= 1'b0;
        end else begin
            write <= cand_wr_valid;
            clear <= cand_clear_valid;
        end
    end

    always_ff @(posedge rx_clk) begin
        write_buffer  <= cand_wr_buffer;
        write_index   <= cand_wr_index;
        write_info    <= cand_wr_info;
        write_subband <= cand_wr_subband;
        write_coef    <= cand_wr_coef;
        write_data    <= cand_wr_data;
        clear_buffer  <= cand_clear_buffer;
    end

    // memory write registers
    // The row select and the odd word's multiplexer are registered, so the
    // EBR write ports take address, enables and data straight from
    // flip-flops. On the full device write_info drives about 45 loads, and
    // its route to the row select plus the route on to the EBRs missed
    // 125 MHz. A word is written two rx_clk edges after the port has taken
    // it, on the same edge as its flag.
    logic [1:0]  memory_write;
    logic [11:0] memory_address;
    logic [31:0] memory_even;
    logic [31:0] memory_odd;

    always_ff @(posedge rx_clk or posedge write_reset) begin
        if (write_reset)
            memory_write <= '0;
        else if (!write)
            memory_write <= '0;
        else if (write_info)
            memory_write <= 2'b11;
        else
            memory_write <= {write_coef[0], ~write_coef[0]};
    end

    always_ff @(posedge rx_clk) begin
        memory_address <= write_info ? {write_index, INFO_ROW, 2'd0, write_buffer}
                                     : {write_index, write_subband, write_coef[2:1], write_buffer};
        memory_even    <= write_data[31:0];
        memory_odd     <= write_info ? {16'd0, write_data[47:32]} : write_data[31:0];
    end

    // flag strobes
    // The index is decoded into registered strobes, so no path runs from the
    // write index through a decoder to the flags in one cycle. Each flag
    // then needs one LUT of a clear, a row strobe, a column strobe and its
    // own value. A flag is set or cleared two rx_clk edges after the port
    // has taken the write, four edges after the parser's own register.
    logic [1:0]      clear_strobe;
    logic [1:0][5:0] row_strobe;
    logic [7:0]      column_strobe;

    always_ff @(posedge rx_clk) begin
        for (int column = 0; column < 8; column++)
            column_strobe[column] <= write_index[2:0] == 3'(column);
    end

    // Valid flags are left alone by an rx reset, because a buffer that the
    // lanes hold must stay intact. The parser clears a buffer when it opens
    // a slot in it. They are read on dp_clk only while the lanes own the
    // buffer, when no write reaches it.
    logic [1:0][47:0] flags;

    initial flags = '0;

    for (genvar buffer = 0; buffer < 2; buffer++) begin : valid_flags
        always_ff @(posedge rx_clk or posedge write_reset) begin
            if (write_reset) begin
                clear_strobe[buffer] <= 1'b0;
                row_strobe[buffer]   <= '0;
            end else begin
                clear_strobe[buffer] <= clear && clear_buffer == 1'(buffer);
                for (int row = 0; row < 6; row++)
                    row_strobe[buffer][row] <= write && write_info && write_buffer == 1'(buffer)
                                            && write_index[5:3] == 3'(row);
            end
        end

        for (genvar index = 0; index < 48; index++) begin : flag
            always_ff @(posedge rx_clk) begin
                if (clear_strobe[buffer])
                    flags[buffer][index] <= 1'b0;
                else if (row_strobe[buffer][index / 8] && column_strobe[index % 8])
                    flags[buffer][index] <= 1'b1;
            end
        end
    end

    assign valid = flags;

    // memories
    // A read passes the EBR's own output register and the registered slice
    // select, so its data arrive three dp_clk edges after the address.
    for (genvar parity = 0; parity < 2; parity++) begin : parities
        logic [31:0] data;

        ebr_sdp #(.WIDTH(32), .DEPTH(3072)) coefficient_memory (
            .wr_clk(rx_clk),
            .wr_en(memory_write[parity]),
            .wr_addr(memory_address),
            .wr_data(parity == 0 ? memory_even : memory_odd),
            .rd_clk(dp_clk),
            .rd_en(rd_en),
            .rd_addr({rd_addr, rd_buffer}),
            .rd_data(data)
        );
    end

    assign rd_data = {parities[1].data, parities[0].data};

`ifndef SYNTHESIS
    // buffer ownership check
    // A buffer is written only while the parser owns it and read only while
    // the lane does, and the handover crosses two clock domains each way, so
    // a read and a write of one buffer never come within OWNERSHIP_GAP
    // dp_clk edges of each other in either order. The buffer is the lowest
    // address bit on both ports. The distance is counted in dp_clk edges,
    // because the benches run at different time scales.
    localparam int OWNERSHIP_GAP = 4;

    /* verilator lint_off BLKSEQ */
    int dp_edges;
    int last_write [2];
    int last_read [2];
    int closest_read;
    int closest_write;

    initial begin
        dp_edges      = 0;
        last_write    = '{-1_000_000, -1_000_000};
        last_read     = '{-1_000_000, -1_000_000};
        closest_read  = 1_000_000;
        closest_write = 1_000_000;
    end

    always @(posedge rx_clk) begin
        if (|memory_write) begin
            last_write[memory_address[0]] = dp_edges;
            if (dp_edges - last_read[memory_address[0]] < closest_write)
                closest_write = dp_edges - last_read[memory_address[0]];
            if (dp_edges - last_read[memory_address[0]] < OWNERSHIP_GAP)
                $error("candidate_store: buffer %0d written %0d dp_clk edges after a read", memory_address[0],
                       dp_edges - last_read[memory_address[0]]);
        end
    end

    always @(posedge dp_clk) begin
        dp_edges = dp_edges + 1;
        if (rd_en) begin
            last_read[rd_buffer] = dp_edges;
            if (dp_edges - last_write[rd_buffer] < closest_read)
                closest_read = dp_edges - last_write[rd_buffer];
            if (dp_edges - last_write[rd_buffer] < OWNERSHIP_GAP)
                $error("candidate_store: buffer %0d read %0d dp_clk edges after a write", rd_buffer,
                       dp_edges - last_write[rd_buffer]);
        end
    end

    // +ownership_gaps reports the closest approach of each run
    final begin
        if ($test$plusargs("ownership_gaps"))
            $display("candidate_store: closest read %0d dp_clk edges after a write, closest write %0d after a read",
                     closest_read, closest_write);
    end
    /* verilator lint_on BLKSEQ */
`endif
endmodule
