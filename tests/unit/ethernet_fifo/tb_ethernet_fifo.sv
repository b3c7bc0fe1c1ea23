// ethernet_fifo on two unrelated clocks, with random valid and ready and each side reset alone and both
`timescale 1ps/1fs
module tb_ethernet_fifo #(
    parameter int WIDTH      = 17,
    parameter int DEPTH_LOG2 = 4
);
    localparam int DEPTH = 1 << DEPTH_LOG2;

    // A reset reaches the other side through a two-flop synchronizer, so a
    // port on that side may still take a transfer at the first three edges
    // of its clock after the reset rises, and never later.
    localparam int SYNC_EDGES = 3;

    // check groups
    localparam int ORDER       = 0;
    localparam int OCCUPANCY   = 1;
    localparam int READY       = 2;
    localparam int HOLD        = 3;
    localparam int WRITE_RESET = 4;
    localparam int READ_RESET  = 5;
    localparam int BOTH_RESETS = 6;
    localparam int GROUPS      = 7;

    string group_names [GROUPS] = '{"order and data", "occupancy", "registered wr_ready",
                                    "stalled read held", "write reset alone", "read reset alone",
                                    "both resets"};
    int    errors [GROUPS] = '{default: 0};
    int    phase = ORDER;

    int wr_period = 8000;
    int rd_period = 7996;
    int rd_offset = 1237;
    int trials    = 12;
    int slow_period;

    logic             wr_clk   = 1'b0;
    logic             rd_clk   = 1'b0;
    logic             wr_reset = 1'b1;
    logic             rd_reset = 1'b1;
    logic             wr_valid = 1'b0;
    logic             wr_ready;
    logic [WIDTH-1:0] wr_data  = '0;
    logic             rd_valid;
    logic             rd_ready = 1'b0;
    logic [WIDTH-1:0] rd_data;

    ethernet_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
        .*, .wr_reset_level(wr_reset), .rd_reset_level(rd_reset)
    );

    function automatic void error(input int group, input string message);
        if (errors[group] < 5)
            $display("error: %s: %s at %0t ps", group_names[group], message, $time);
        errors[group]++;
    endfunction

    // Each word is a bijection of its sequence number, so every word is
    // unique and its bits still look random.
    function automatic logic [WIDTH-1:0] word_of(input int sequence_number);
        return WIDTH'(longint'(sequence_number) * 46341) ^ WIDTH'(32'h15A5A);
    endfunction

    // scoreboard
    typedef struct {
        int               sequence_number;
        logic [WIDTH-1:0] data;
        int               epoch;
        bit               stale;
    } entry_t;

    entry_t expected [$];
    int     next_sequence   = 0;
    int     reset_count     = 0;
    int     read_flushed    = 0;
    int     write_reset_epoch = 0;
    int     live_count      = 0;
    int     live_peak       = 0;
    int     accepted        = 0;
    int     delivered       = 0;
    int     lost_in_reset   = 0;
    int     window_accepts  = 0;
    bit     in_window       = 1'b1;

    // A word already queued when a reset rises, or taken while a reset is
    // asserted, may be lost. Every other word must arrive.
    always @(posedge wr_reset or posedge rd_reset) begin
        reset_count++;
        foreach (expected[i])
            expected[i].stale = 1'b1;
        live_count = 0;
        if (rd_reset)
            read_flushed = reset_count;
        if (wr_reset)
            write_reset_epoch = reset_count;
    end

    always @(wr_reset or rd_reset)
        in_window = wr_reset || rd_reset;

    function automatic void take_write();
        entry_t entry;
        entry.sequence_number = next_sequence;
        entry.data            = wr_data;
        entry.epoch           = reset_count;
        entry.stale           = in_window;
        expected.push_back(entry);
        accepted++;
        if (in_window) begin
            window_accepts++;
        end else begin
            live_count++;
            if (live_count > live_peak)
                live_peak = live_count;
            if (live_count > DEPTH)
                error(OCCUPANCY, $sformatf("%0d words held", live_count));
        end
    endfunction

    function automatic void take_read(input logic [WIDTH-1:0] data);
        int     position = -1;
        entry_t entry;
        for (int i = 0; i < expected.size(); i++) begin
            if (expected[i].data == data) begin
                position = i;
                break;
            end
        end
        if (position < 0) begin
            error(phase, $sformatf("word %h read but never written or read twice", data));
            return;
        end

        // words skipped over
        for (int i = 0; i < position; i++) begin
            entry = expected.pop_front();
            if (entry.stale) begin
                lost_in_reset++;
            end else begin
                error(phase, $sformatf("word %0d lost", entry.sequence_number));
                live_count--;
            end
        end

        entry = expected.pop_front();
        if (entry.epoch < read_flushed)
            error(phase, $sformatf("word %0d, written before a reset, read after it", entry.sequence_number));
        if (!entry.stale)
            live_count--;
        delivered++;
    endfunction

    // writer
    int  write_percent = 0;
    int  write_budget = -1;
    int  read_reset_edges = 0;
    real write_edge_at = 0.0;
    bit  checking = 1'b0;

    always @(posedge wr_clk) begin
        bit pushed;
        write_edge_at    = $realtime;
        read_reset_edges = rd_reset ? read_reset_edges + 1 : 0;
        pushed           = wr_valid && wr_ready;
        if (pushed) begin
            if (wr_reset)
                error(phase, "write taken while wr_reset is asserted");
            else if (read_reset_edges > SYNC_EDGES)
                error(phase, $sformatf("write taken %0d wr_clk edges into a read reset", read_reset_edges));
            take_write();
        end
        #1;
        if (pushed) begin
            next_sequence++;
            if (write_budget > 0)
                write_budget--;
        end
        wr_data  = word_of(next_sequence);
        wr_valid = write_budget != 0 && $urandom_range(99, 0) < write_percent;
    end

    // wr_ready comes from a flip-flop, so it moves only at a wr_clk edge or
    // with the asynchronous wr_reset.
    always @(wr_ready) begin
        if (checking && $realtime != write_edge_at && !wr_reset)
            error(READY, $sformatf("wr_ready changed %0.3f ps after a wr_clk edge", $realtime - write_edge_at));
    end

    // reader
    int               read_percent = 0;
    int               write_reset_edges = 0;
    bit               held = 1'b0;
    logic [WIDTH-1:0] held_data;
    bit               reset_since_read_edge = 1'b1;

    always @(posedge wr_reset or posedge rd_reset)
        reset_since_read_edge = 1'b1;

    always @(posedge rd_clk) begin
        write_reset_edges = wr_reset ? write_reset_edges + 1 : 0;
        if (held && !reset_since_read_edge && !wr_reset && !rd_reset) begin
            if (!rd_valid)
                error(HOLD, "rd_valid withdrawn without a read");
            else if (rd_data != held_data)
                error(HOLD, $sformatf("rd_data changed from %h to %h while stalled", held_data, rd_data));
        end
        if (rd_valid && rd_ready) begin
            if (rd_reset)
                error(phase, "read taken while rd_reset is asserted");
            else if (write_reset_edges > SYNC_EDGES)
                error(phase, $sformatf("read taken %0d rd_clk edges into a write reset", write_reset_edges));
            take_read(rd_data);
        end
        if (write_reset_edges == SYNC_EDGES && write_reset_epoch > read_flushed)
            read_flushed = write_reset_epoch;
        held                  = rd_valid && !rd_ready;
        held_data             = rd_data;
        reset_since_read_edge = wr_reset || rd_reset;
        #1;
        rd_ready = $urandom_range(99, 0) < read_percent;
    end

    // helpers
    task automatic slow_cycles(input int count);
        #(count * slow_period);
    endtask

    task automatic traffic(input int write_chance, input int read_chance, input int cycles);
        write_percent = write_chance;
        read_percent  = read_chance;
        slow_cycles(cycles);
    endtask

    // Every live word must come out once the writer stops. Words still
    // queued after that were lost in a reset, which is allowed for them.
    task automatic drain(input int group);
        int limit = 8 * DEPTH + 40;
        write_percent = 0;
        read_percent  = 100;
        slow_cycles(2);
        while (live_count > 0 && limit > 0) begin
            slow_cycles(1);
            limit--;
        end
        if (live_count > 0)
            error(group, $sformatf("%0d words never arrived", live_count));
        slow_cycles(4 * DEPTH);
        while (expected.size() > 0) begin
            entry_t entry = expected.pop_front();
            if (entry.stale)
                lost_in_reset++;
        end
        live_count = 0;
    endtask

    // the reader stops and the writer keeps offering
    task automatic fill();
        read_percent  = 0;
        write_percent = 100;
        slow_cycles(2 * DEPTH + 20);
        if (live_count != DEPTH)
            error(OCCUPANCY, $sformatf("%0d words held with the reader stopped, %0d expected", live_count, DEPTH));
        drain(ORDER);
    endtask

    // Asserted at any time and released just after an edge of the side's
    // own clock, as reset_sync does. Each side offers a transfer in the
    // first cycle after its reset ends.
    task automatic reset_sides(input bit write_side, input bit read_side);
        int write_cycles = 1 + (3 * slow_period + $urandom_range(22, 0) * slow_period) / wr_period;
        int read_cycles  = 1 + (3 * slow_period + $urandom_range(22, 0) * slow_period) / rd_period;
        #($urandom_range(slow_period - 1, 1) + 0.5);
        if (write_side)
            wr_reset = 1'b1;
        if (read_side)
            rd_reset = 1'b1;
        fork
            if (write_side) begin
                repeat (write_cycles - 1) @(posedge wr_clk);
                write_percent = 100;
                @(posedge wr_clk);
                #1.5 wr_reset = 1'b0;
            end
            if (read_side) begin
                repeat (read_cycles - 1) @(posedge rd_clk);
                read_percent = 100;
                @(posedge rd_clk);
                #1.5 rd_reset = 1'b0;
            end
        join
    endtask

    initial begin
        int kinds [$];
        int held_at_reset [3] = '{0, 0, 0};
        int occupied [3] = '{0, 0, 0};
        int after_reset;
        int kind;
        int failed = 0;
        int passed = 0;
        int schedule [6][2] = '{'{100, 100}, '{50, 100}, '{100, 50}, '{30, 30}, '{100, 10}, '{10, 100}};

        void'($value$plusargs("wr_period=%d", wr_period));
        void'($value$plusargs("rd_period=%d", rd_period));
        void'($value$plusargs("rd_offset=%d", rd_offset));
        void'($value$plusargs("trials=%d", trials));
        slow_period = wr_period > rd_period ? wr_period : rd_period;

        fork
            forever #(wr_period / 2) wr_clk = ~wr_clk;
            begin
                #(rd_offset);
                forever #(rd_period / 2) rd_clk = ~rd_clk;
            end
        join_none

        // power-on, both released in random order with traffic waiting
        write_percent = 100;
        read_percent  = 100;
        slow_cycles(4);
        #($urandom_range(slow_period - 1, 1) + 0.5);
        if ($urandom_range(1, 0) == 1) begin
            @(posedge wr_clk) #1.5 wr_reset = 1'b0;
            repeat ($urandom_range(4, 0)) @(posedge rd_clk);
            @(posedge rd_clk) #1.5 rd_reset = 1'b0;
        end else begin
            @(posedge rd_clk) #1.5 rd_reset = 1'b0;
            repeat ($urandom_range(4, 0)) @(posedge wr_clk);
            @(posedge wr_clk) #1.5 wr_reset = 1'b0;
        end
        checking = 1'b1;

        // plain traffic, with the FIFO filled to the top now and then
        for (int round = 0; round < 3; round++) begin
            foreach (schedule[i])
                traffic(schedule[i][0], schedule[i][1], 300 + $urandom_range(300, 0));
            for (int i = 0; i < 20; i++)
                traffic($urandom_range(100, 5), $urandom_range(100, 5), $urandom_range(60, 5));
            drain(ORDER);
            traffic(100, 100, $urandom_range(3 * DEPTH, 1));
            fill();
        end
        if (delivered == 0)
            error(ORDER, "no word arrived");

        // resets in mid-traffic, in random order
        for (int reset_kind = 0; reset_kind < 3; reset_kind++)
            for (int i = 0; i < trials; i++)
                kinds.push_back(reset_kind);
        kinds.shuffle();

        foreach (kinds[trial]) begin
            kind  = kinds[trial];
            phase = WRITE_RESET + kind;

            // held, half full or flowing when the reset comes
            case ($urandom_range(3, 0))
                0: traffic(100, 0, 2 * DEPTH + 10);
                1: traffic(100, 40, $urandom_range(4 * DEPTH, 1));
                2: traffic(100, 100, $urandom_range(4 * DEPTH, 1));
                default: traffic($urandom_range(100, 10), $urandom_range(100, 10), $urandom_range(4 * DEPTH, 1));
            endcase
            write_percent = $urandom_range(100, 50);
            read_percent  = $urandom_range(100, 30);
            held_at_reset[kind] += live_count;
            if (live_count > 0)
                occupied[kind]++;
            reset_sides(kind != 1, kind != 0);

            // a burst, a lone word, or a trickle
            after_reset = accepted;
            case ($urandom_range(2, 0))
                0: traffic(100, 100, 3 * DEPTH);
                1: begin
                    write_budget = 1;
                    traffic(100, 100, 4 * DEPTH + 10);
                    write_budget = -1;
                end
                default: traffic(10, 100, 6 * DEPTH);
            endcase
            traffic($urandom_range(100, 10), $urandom_range(100, 10), $urandom_range(6 * DEPTH, DEPTH));
            drain(phase);
            if (accepted == after_reset)
                error(phase, "no word taken after the reset");
            phase = ORDER;
        end

        if (next_sequence >= 2 ** WIDTH)
            error(ORDER, "run too long for unique words");

        $display("info: %0d words written, %0d read, %0d lost in resets (%0d taken while a reset was asserted), at most %0d held",
                 accepted, delivered, lost_in_reset, window_accepts, live_peak);
        $display("info: write, read and both resets: %0d, %0d, %0d trials with %0d, %0d, %0d in flight, %0d, %0d, %0d words held in all",
                 trials, trials, trials, occupied[0], occupied[1], occupied[2],
                 held_at_reset[0], held_at_reset[1], held_at_reset[2]);
        for (int group = 0; group < GROUPS; group++) begin
            if (errors[group] == 0) begin
                passed++;
                $display("pass  %s", group_names[group]);
            end else begin
                failed++;
                $display("FAIL  %s: %0d errors", group_names[group], errors[group]);
            end
        end
        $display("result %0d/%0d ps, %0d words: %0d passed, %0d failed", wr_period, rd_period, DEPTH, passed, failed);
        $finish;
    end
endmodule
