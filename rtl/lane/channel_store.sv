// Channel store of one lane: two halves of four port banks, one EBR per bank
// and half. The rebuild fills a free half, the correlation engine takes the
// full halves in fill order, and a half stays taken until the solver has
// copied its members (chan_release) or the matrix store drops its problem.
// Bits [35:34] of the words of banks 0 and 1 carry the candidate's info word
// two bits at a time, so the engine collects it while it reads the diagonal.
module channel_store (
    input  logic         clk,
    input  logic         reset,

    // fill side (channel_rebuild)
    output logic         fill_ready,
    output logic         fill_half,
    input  logic [3:0]   wr_en,
    input  logic         wr_half,
    input  logic [8:0]   wr_addr,
    input  logic [135:0] wr_data,
    input  logic [26:0]  wr_info,
    input  logic         fill_done,
    input  logic [5:0]   fill_count,
    input  logic [4:0]   fill_problem,

    // correlation side
    output logic         read_valid,
    output logic         read_half,
    output logic [5:0]   read_count,
    output logic [4:0]   read_problem,
    input  logic         read_take,
    input  logic         corr_rd_en,
    input  logic         corr_rd_half,
    input  logic [8:0]   corr_rd_addr,
    output logic [135:0] corr_rd_data,
    output logic [3:0]   corr_rd_info,

    // solver side
    input  logic         solver_rd_en,
    input  logic         solver_rd_half,
    input  logic [8:0]   solver_rd_addr,
    output logic [135:0] solver_rd_data,
    input  logic         chan_release,

    // problems dropped by the matrix store
    input  logic [1:0]   drop
);
    typedef enum logic [1:0] {HALF_FREE, HALF_FULL, HALF_TAKEN} half_state_t;

    half_state_t state [2];
    logic        fill_pointer;
    logic        read_pointer;
    logic        taken_first;
    logic        alive;
    logic [5:0]  count [2];
    logic [4:0]  problem [2];

    // ownership
    logic [1:0] releasing;

    always_comb begin
        releasing = drop;
        if (chan_release) begin
            if (state[0] == HALF_TAKEN && state[1] == HALF_TAKEN)
                releasing[taken_first] = 1'b1;
            else if (state[0] == HALF_TAKEN)
                releasing[0] = 1'b1;
            else
                releasing[1] = 1'b1;
        end
    end

    assign fill_ready   = alive && state[fill_pointer] == HALF_FREE && !fill_done;
    assign fill_half    = fill_pointer;

    // read_valid is a register that holds alive && state[read_pointer] ==
    // HALF_FULL, formed from the next state, so the engine's take starts at a
    // flip-flop.
    logic       read_taken;
    logic       read_pointer_next;
    logic [1:0] full_next;

    assign read_taken        = read_take && read_valid;
    assign read_pointer_next = read_taken ? ~read_pointer : read_pointer;

    always_comb begin
        for (int half = 0; half < 2; half++)
            full_next[half] = state[half] == HALF_FULL && !(read_taken && read_pointer == 1'(half))
                           || fill_done && state[fill_pointer] == HALF_FREE && fill_pointer == 1'(half);
    end
    assign read_half    = read_pointer;
    assign read_count   = count[read_pointer];
    assign read_problem = problem[read_pointer];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            alive        <= 1'b0;
            state[0]     <= HALF_FREE;
            state[1]     <= HALF_FREE;
            fill_pointer <= 1'b0;
            read_pointer <= 1'b0;
            read_valid   <= 1'b0;
            taken_first  <= 1'b0;
            count[0]     <= '0;
            count[1]     <= '0;
            problem[0]   <= '0;
            problem[1]   <= '0;
        end else begin
            alive      <= 1'b1;
            read_valid <= full_next[read_pointer_next];

            if (fill_done && state[fill_pointer] == HALF_FREE) begin
                state[fill_pointer]   <= HALF_FULL;
                count[fill_pointer]   <= fill_count;
                problem[fill_pointer] <= fill_problem;
                fill_pointer          <= ~fill_pointer;
            end

            if (read_taken) begin
                state[read_pointer] <= HALF_TAKEN;
                read_pointer        <= ~read_pointer;
                taken_first         <= state[~read_pointer] == HALF_TAKEN && !releasing[~read_pointer]
                                     ? ~read_pointer : read_pointer;
            end

            for (int half = 0; half < 2; half++)
                if (releasing[half] && state[half] == HALF_TAKEN)
                    state[half] <= HALF_FREE;
        end
    end

    // banks
    logic [35:0] bank_word [2][4];
    logic [35:0] corr_word [4];
    logic [1:0]  corr_half_late;
    logic [1:0]  solver_half_late;

    for (genvar half = 0; half < 2; half++) begin : halves
        logic       corr_here;
        logic       read_enable;
        logic [8:0] read_address;

        assign corr_here    = corr_rd_en && corr_rd_half == 1'(half);
        assign read_enable  = corr_here || (solver_rd_en && solver_rd_half == 1'(half));
        assign read_address = corr_here ? corr_rd_addr : solver_rd_addr;

        for (genvar bank = 0; bank < 4; bank++) begin : banks
            logic [1:0] info_bits;

            // word k of bank b (b < 2) holds info bits 4k + 2b + 1 and 4k + 2b
            if (bank < 2) begin : info
                logic [31:0] info_word;
                assign info_word = {5'd0, wr_info};
                assign info_bits = info_word[{wr_addr[2:0], 1'(bank), 1'b0} +: 2];
            end else begin : no_info
                assign info_bits = 2'b00;
            end

            ram_sdp #(.WIDTH(36), .DEPTH(512), .OUTPUT_REGISTER(1), .NO_READ_DURING_WRITE(1)) bank_memory (
                .wr_clk(clk),
                .wr_en(wr_en[bank] && wr_half == 1'(half)),
                .wr_addr(wr_addr),
                .wr_data({info_bits, wr_data[34 * bank +: 34]}),
                .rd_clk(clk),
                .rd_en(read_enable),
                .rd_addr(read_address),
                .rd_data(bank_word[half][bank])
            );
        end
    end

    // read data, two cycles after the request
    always_ff @(posedge clk) begin
        corr_half_late   <= {corr_half_late[0], corr_rd_half};
        solver_half_late <= {solver_half_late[0], solver_rd_half};
    end

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            corr_word[bank]                 = bank_word[corr_half_late[1]][bank];
            corr_rd_data[34 * bank +: 34]   = corr_word[bank][33:0];
            solver_rd_data[34 * bank +: 34] = bank_word[solver_half_late[1]][bank][33:0];
        end
        corr_rd_info = {corr_word[1][35:34], corr_word[0][35:34]};
    end
endmodule
