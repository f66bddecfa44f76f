// The project's SRAM model and the kit's, side by side on the same random pins
`timescale 1ns / 10fs

module sram_models_tb;

    parameter bit TWO_PORT = 1'b0;

    localparam int PORTS = TWO_PORT ? 2 : 1;
    localparam int POOL_SIZE = 12;
    localparam int REPORT_LIMIT = 40;

    typedef struct packed {
        logic        clk;
        logic        men;
        logic        wen;
        logic        ren;
        logic [8:0]  addr;
        logic [31:0] din;
        logic        dly;
        logic [31:0] bm;
        logic        bist_clk;
        logic        bist_en;
        logic        bist_men;
        logic        bist_wen;
        logic        bist_ren;
        logic [8:0]  bist_addr;
        logic [31:0] bist_din;
        logic [31:0] bist_bm;
    } port_pins_t;

    port_pins_t pins [2];
    bit functional_edge [2];
    bit bist_edge [2];
    wire [31:0] own_dout [2];
    wire [31:0] kit_dout [2];

    event compare_arrays;
    int   words_differing;
    int   words_known;

    // The project's model is loaded as a copy renamed to *_project, so that
    // it can sit beside the kit's model of the same name.
    generate
        if (TWO_PORT) begin : g_two_port
            RM_IHPSG13_2P_512x32_c2_bm_bist_project u_own (
                .A_CLK(pins[0].clk), .A_MEN(pins[0].men), .A_WEN(pins[0].wen), .A_REN(pins[0].ren),
                .A_ADDR(pins[0].addr), .A_DIN(pins[0].din), .A_DLY(pins[0].dly), .A_DOUT(own_dout[0]),
                .A_BM(pins[0].bm), .A_BIST_CLK(pins[0].bist_clk), .A_BIST_EN(pins[0].bist_en),
                .A_BIST_MEN(pins[0].bist_men), .A_BIST_WEN(pins[0].bist_wen), .A_BIST_REN(pins[0].bist_ren),
                .A_BIST_ADDR(pins[0].bist_addr), .A_BIST_DIN(pins[0].bist_din), .A_BIST_BM(pins[0].bist_bm),
                .B_CLK(pins[1].clk), .B_MEN(pins[1].men), .B_WEN(pins[1].wen), .B_REN(pins[1].ren),
                .B_ADDR(pins[1].addr), .B_DIN(pins[1].din), .B_DLY(pins[1].dly), .B_DOUT(own_dout[1]),
                .B_BM(pins[1].bm), .B_BIST_CLK(pins[1].bist_clk), .B_BIST_EN(pins[1].bist_en),
                .B_BIST_MEN(pins[1].bist_men), .B_BIST_WEN(pins[1].bist_wen), .B_BIST_REN(pins[1].bist_ren),
                .B_BIST_ADDR(pins[1].bist_addr), .B_BIST_DIN(pins[1].bist_din), .B_BIST_BM(pins[1].bist_bm)
            );

            RM_IHPSG13_2P_512x32_c2_bm_bist u_kit (
                .A_CLK(pins[0].clk), .A_MEN(pins[0].men), .A_WEN(pins[0].wen), .A_REN(pins[0].ren),
                .A_ADDR(pins[0].addr), .A_DIN(pins[0].din), .A_DLY(pins[0].dly), .A_DOUT(kit_dout[0]),
                .A_BM(pins[0].bm), .A_BIST_CLK(pins[0].bist_clk), .A_BIST_EN(pins[0].bist_en),
                .A_BIST_MEN(pins[0].bist_men), .A_BIST_WEN(pins[0].bist_wen), .A_BIST_REN(pins[0].bist_ren),
                .A_BIST_ADDR(pins[0].bist_addr), .A_BIST_DIN(pins[0].bist_din), .A_BIST_BM(pins[0].bist_bm),
                .B_CLK(pins[1].clk), .B_MEN(pins[1].men), .B_WEN(pins[1].wen), .B_REN(pins[1].ren),
                .B_ADDR(pins[1].addr), .B_DIN(pins[1].din), .B_DLY(pins[1].dly), .B_DOUT(kit_dout[1]),
                .B_BM(pins[1].bm), .B_BIST_CLK(pins[1].bist_clk), .B_BIST_EN(pins[1].bist_en),
                .B_BIST_MEN(pins[1].bist_men), .B_BIST_WEN(pins[1].bist_wen), .B_BIST_REN(pins[1].bist_ren),
                .B_BIST_ADDR(pins[1].bist_addr), .B_BIST_DIN(pins[1].bist_din), .B_BIST_BM(pins[1].bist_bm)
            );

            always @(compare_arrays)
                for (int word = 0; word < 512; word++) begin
                    if (u_own.memory[word] !== u_kit.i_SRAM_2P_behavioral_bm_bist.mem_arr[word])
                        words_differing++;
                    if (!$isunknown(u_kit.i_SRAM_2P_behavioral_bm_bist.mem_arr[word]))
                        words_known++;
                end
        end else begin : g_one_port
            RM_IHPSG13_1P_512x32_c2_bm_bist_project u_own (
                .A_CLK(pins[0].clk), .A_MEN(pins[0].men), .A_WEN(pins[0].wen), .A_REN(pins[0].ren),
                .A_ADDR(pins[0].addr), .A_DIN(pins[0].din), .A_DLY(pins[0].dly), .A_DOUT(own_dout[0]),
                .A_BM(pins[0].bm), .A_BIST_CLK(pins[0].bist_clk), .A_BIST_EN(pins[0].bist_en),
                .A_BIST_MEN(pins[0].bist_men), .A_BIST_WEN(pins[0].bist_wen), .A_BIST_REN(pins[0].bist_ren),
                .A_BIST_ADDR(pins[0].bist_addr), .A_BIST_DIN(pins[0].bist_din), .A_BIST_BM(pins[0].bist_bm)
            );

            RM_IHPSG13_1P_512x32_c2_bm_bist u_kit (
                .A_CLK(pins[0].clk), .A_MEN(pins[0].men), .A_WEN(pins[0].wen), .A_REN(pins[0].ren),
                .A_ADDR(pins[0].addr), .A_DIN(pins[0].din), .A_DLY(pins[0].dly), .A_DOUT(kit_dout[0]),
                .A_BM(pins[0].bm), .A_BIST_CLK(pins[0].bist_clk), .A_BIST_EN(pins[0].bist_en),
                .A_BIST_MEN(pins[0].bist_men), .A_BIST_WEN(pins[0].bist_wen), .A_BIST_REN(pins[0].bist_ren),
                .A_BIST_ADDR(pins[0].bist_addr), .A_BIST_DIN(pins[0].bist_din), .A_BIST_BM(pins[0].bist_bm)
            );

            assign own_dout[1] = '0;
            assign kit_dout[1] = '0;

            always @(compare_arrays)
                for (int word = 0; word < 512; word++) begin
                    if (u_own.memory[word] !== u_kit.i_SRAM_1P_behavioral_bm_bist.memory[word])
                        words_differing++;
                    if (!$isunknown(u_kit.i_SRAM_1P_behavioral_bm_bist.memory[word]))
                        words_known++;
                end
        end
    endgenerate

    // Our own xorshift generator, so that a seed draws the same pins on any
    // simulator
    int unsigned random_state;

    function automatic int unsigned draw(int unsigned range);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state % range;
    endfunction

    function automatic bit chance(int permille);
        return draw(1000) < permille;
    endfunction

    function automatic logic [31:0] draw_word();
        return (draw(65536) << 16) | draw(65536);
    endfunction

    // A bit that is X or Z for x_permille of the draws
    function automatic logic draw_bit(int one_permille, int x_permille);
        if (chance(x_permille))
            return chance(500) ? 1'bx : 1'bz;
        return chance(one_permille);
    endfunction

    // Some X bits in a word, for 2% of the draws
    function automatic logic [31:0] with_x(logic [31:0] word);
        logic [31:0] unknown;
        if (!chance(20))
            return word;
        unknown = draw_word() & draw_word();
        for (int index = 0; index < 32; index++)
            if (unknown[index])
                word[index] = 1'bx;
        return word;
    endfunction

    // Most accesses go to a small pool of words, so that reads find words
    // that were written and both ports of the 2P meet at one address
    logic [8:0] pool [POOL_SIZE];

    function automatic logic [8:0] draw_address();
        logic [8:0] address;
        if (chance(880))
            address = pool[draw(POOL_SIZE)];
        else
            address = draw(512);
        if (chance(20))
            address[draw(9)] = 1'bx;
        return address;
    endfunction

    function automatic logic [31:0] draw_mask();
        int kind;
        kind = draw(100);
        if (kind < 35)
            return '1;
        if (kind < 45)
            return '0;
        if (kind < 60)
            return 32'hFF << (8 * draw(4));
        return with_x(draw_word());
    endfunction

    // One port's pins other than its clocks and BIST_EN
    task automatic draw_pins(int port);
        pins[port].men = draw_bit(750, 20);
        pins[port].wen = draw_bit(450, 20);
        pins[port].ren = draw_bit(550, 20);
        pins[port].addr = draw_address();
        pins[port].din = with_x(draw_word());
        pins[port].bm = draw_mask();
        pins[port].dly = draw_bit(500, 20);
        pins[port].bist_men = draw_bit(750, 20);
        pins[port].bist_wen = draw_bit(450, 20);
        pins[port].bist_ren = draw_bit(550, 20);
        pins[port].bist_addr = draw_address();
        pins[port].bist_din = with_x(draw_word());
        pins[port].bist_bm = draw_mask();
    endtask

    // BIST_EN holds for about ten cycles and is X now and then
    function automatic logic next_bist_en(logic now);
        if (chance(10))
            return 1'bx;
        if ($isunknown(now))
            return chance(500);
        return chance(100) ? !now : now;
    endfunction

    // Counts of the cases the stimulus reached, by name
    int cases [string];
    bit written [512];

    task automatic count(string name);
        if (cases.exists(name))
            cases[name]++;
        else
            cases[name] = 1;
    endtask

    function automatic bit known_one(logic value);
        return value === 1'b1;
    endfunction

    // What the rising edge of this cycle does on one port, as the bench sees it
    task automatic count_access(int port);
        logic bist;
        logic men, wen, ren;
        logic [8:0] address;
        logic [31:0] mask;
        bit edge_seen;
        bist = pins[port].bist_en;
        if ($isunknown(bist)) begin
            if (functional_edge[port] || bist_edge[port])
                count("edge with BIST_EN unknown");
            return;
        end
        men = bist ? pins[port].bist_men : pins[port].men;
        wen = bist ? pins[port].bist_wen : pins[port].wen;
        ren = bist ? pins[port].bist_ren : pins[port].ren;
        address = bist ? pins[port].bist_addr : pins[port].addr;
        mask = bist ? pins[port].bist_bm : pins[port].bm;
        edge_seen = bist ? bist_edge[port] : functional_edge[port];
        if (!edge_seen)
            return;
        count(bist ? "edge on the BIST side" : "edge on the function side");
        if ($isunknown({men, wen, ren}))
            count("edge with MEN, WEN or REN unknown");
        else if (!men)
            count("edge with MEN low");
        else if (wen && ren)
            count(mask === '1 ? "write-through, full mask" : "write-through, part mask");
        else if (wen)
            count(mask === '1 ? "write, full mask" : mask === '0 ? "write, empty mask" : "write, part mask");
        else if (ren)
            count(!$isunknown(address) && !written[address] ? "read of a word never written" : "read");
        else
            count("MEN high, WEN and REN low");
        if (known_one(men) && (known_one(wen) || known_one(ren)) && $isunknown(address))
            count("access with an unknown address bit");
        if (known_one(men) && known_one(wen) && !$isunknown(address))
            written[address] = 1'b1;
    endtask

    // Output comparison. A difference is new when the port was equal at the
    // compare before or either model's output has changed since.
    int cycle;
    int compares;
    int differences;
    int new_differences;
    bit differed [2];
    logic [31:0] own_before [2];
    logic [31:0] kit_before [2];
    int differences_by_case [string];
    string edge_case [2];

    function automatic string pin_case(int port);
        return $sformatf({"BIST_EN %b | CLK rises %b MEN %b WEN %b REN %b ADDR %h BM %h DIN %h",
                          " | BIST_CLK rises %b MEN %b WEN %b REN %b ADDR %h BM %h DIN %h | DLY %b"},
                         pins[port].bist_en, functional_edge[port], pins[port].men, pins[port].wen, pins[port].ren,
                         pins[port].addr, pins[port].bm, pins[port].din, bist_edge[port],
                         pins[port].bist_men, pins[port].bist_wen, pins[port].bist_ren, pins[port].bist_addr,
                         pins[port].bist_bm, pins[port].bist_din, pins[port].dly);
    endfunction

    // Short name of a port's access at the last edge, for the tally
    function automatic string access_name(int port);
        logic bist;
        bist = pins[port].bist_en;
        if ($isunknown(bist))
            return "BIST_EN X";
        if (bist)
            return $sformatf("BIST side MEN %b WEN %b REN %b", pins[port].bist_men, pins[port].bist_wen,
                             pins[port].bist_ren);
        return $sformatf("function side MEN %b WEN %b REN %b", pins[port].men, pins[port].wen, pins[port].ren);
    endfunction

    task automatic compare(string phase);
        string port_name;
        string name;
        for (int port = 0; port < PORTS; port++) begin
            compares++;
            if (!$isunknown(kit_dout[port]))
                count("compare with the kit's DOUT known");
            if (own_dout[port] !== kit_dout[port]) begin
                differences++;
                if (!differed[port] || own_dout[port] !== own_before[port] || kit_dout[port] !== kit_before[port])
                begin
                    port_name = port == 0 ? "A" : "B";
                    new_differences++;
                    name = {port_name, " ", access_name(port)};
                    if (differences_by_case.exists(name))
                        differences_by_case[name]++;
                    else
                        differences_by_case[name] = 1;
                    if (new_differences <= REPORT_LIMIT)
                        $display("difference cycle %0d %s %s_DOUT project %h kit %h | at the edge %s", cycle, phase,
                                 port_name, own_dout[port], kit_dout[port], edge_case[port]);
                end
            end
            differed[port] = own_dout[port] !== kit_dout[port];
            own_before[port] = own_dout[port];
            kit_before[port] = kit_dout[port];
        end
    endtask

    // Every run must reach these, the 2P ones on the 2P alone
    string required [] = '{
        "edge on the function side", "edge on the BIST side", "edge with MEN low",
        "edge with MEN, WEN or REN unknown", "edge with BIST_EN unknown", "MEN high, WEN and REN low",
        "write, full mask", "write, part mask", "write, empty mask", "write-through, full mask",
        "write-through, part mask", "read", "read of a word never written", "access with an unknown address bit",
        "BIST_EN change between cycles", "BIST_EN change with the clocks apart", "BIST_EN change with the clocks equal",
        "2P both ports write one word", "2P A writes, B reads one word", "2P both ports read one word",
        "2P port B edge 1 ns after port A", "compare with the kit's DOUT known"
    };
    int unreached;

    // Cycle of 10 ns: pins at 0, rising clocks at 2.5 (port B at 3.5 when
    // staggered), a possible BIST_EN change at 5, falling clocks at 7.5
    int cycles;
    int seed;
    bit staggered;

    initial begin
        seed = 1;
        cycles = 4000;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycles));
        random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
        if (random_state == 0)
            random_state = 1;
        pool[0] = 9'd0;
        pool[1] = 9'd511;
        for (int index = 2; index < POOL_SIZE; index++)
            pool[index] = draw(512);

        for (int port = 0; port < 2; port++) begin
            pins[port] = 'x;
            pins[port].clk = 1'b0;
            pins[port].bist_clk = 1'b0;
            pins[port].bist_en = 1'b0;
        end
        compares = 0;
        differences = 0;
        new_differences = 0;
        unreached = 0;
        words_differing = 0;
        words_known = 0;
        #1;

        for (cycle = 0; cycle < cycles; cycle++) begin
            // pins
            for (int port = 0; port < PORTS; port++) begin
                logic previous;
                previous = pins[port].bist_en;
                draw_pins(port);
                pins[port].bist_en = port == 1 && chance(800) ? pins[0].bist_en : next_bist_en(previous);
                if (pins[port].bist_en !== previous)
                    count("BIST_EN change between cycles");
            end
            if (TWO_PORT) begin
                if (chance(500))
                    pins[1].addr = pins[0].addr;
                if (chance(500))
                    pins[1].bist_addr = pins[0].bist_addr;
            end

            // clock pulses of this cycle, all four as one net on most cycles
            for (int port = 0; port < PORTS; port++) begin
                if (port == 1 && chance(700)) begin
                    functional_edge[1] = functional_edge[0];
                    bist_edge[1] = bist_edge[0];
                end else begin
                    functional_edge[port] = chance(900);
                    bist_edge[port] = chance(500) ? functional_edge[port] : chance(700);
                end
            end
            staggered = TWO_PORT && chance(150);
            for (int port = 0; port < PORTS; port++) begin
                edge_case[port] = pin_case(port);
                count_access(port);
            end
            if (TWO_PORT) begin
                if (pins[0].bist_en === 1'b0 && pins[1].bist_en === 1'b0 && functional_edge[0] && functional_edge[1]
                    && !$isunknown(pins[0].addr) && pins[0].addr === pins[1].addr
                    && known_one(pins[0].men) && known_one(pins[1].men)) begin
                    if (known_one(pins[0].wen) && known_one(pins[1].wen))
                        count("2P both ports write one word");
                    else if (known_one(pins[0].wen) && known_one(pins[1].ren))
                        count("2P A writes, B reads one word");
                    else if (known_one(pins[0].ren) && known_one(pins[1].ren))
                        count("2P both ports read one word");
                end
                if (staggered)
                    count("2P port B edge 1 ns after port A");
            end
            #1 compare("after the pins");

            #1.5;
            for (int port = 0; port < PORTS; port++) begin
                if (port == 1 && staggered)
                    continue;
                pins[port].clk = functional_edge[port];
                pins[port].bist_clk = bist_edge[port];
            end
            if (staggered) begin
                #1;
                pins[1].clk = functional_edge[1];
                pins[1].bist_clk = bist_edge[1];
                #1 compare("after the rising edge");
            end else begin
                #2 compare("after the rising edge");
            end

            // A BIST_EN change with the two clocks apart moves the selected
            // clock, which both models must take as an edge
            #0.5;
            for (int port = 0; port < PORTS; port++)
                if (chance(40) && !$isunknown(pins[port].bist_en)) begin
                    pins[port].bist_en = !pins[port].bist_en;
                    count(functional_edge[port] != bist_edge[port] ? "BIST_EN change with the clocks apart"
                                                                   : "BIST_EN change with the clocks equal");
                    edge_case[port] = {edge_case[port], " | BIST_EN changed at 5 ns"};
                end
            #1 compare("after a BIST_EN change");

            #1.5;
            for (int port = 0; port < PORTS; port++) begin
                pins[port].clk = 1'b0;
                pins[port].bist_clk = 1'b0;
            end
            #1.5 compare("after the falling edge");
            #1;
        end

        ->compare_arrays;
        #1;
        foreach (cases[name])
            $display("case %s: %0d", name, cases[name]);
        foreach (required[index])
            if ((TWO_PORT || required[index].substr(0, 1) != "2P") && !cases.exists(required[index])) begin
                $display("case never reached: %s", required[index]);
                unreached++;
            end
        foreach (differences_by_case[name])
            $display("new differences after %s: %0d", name, differences_by_case[name]);
        $display("%s", $sformatf({"summary: macro %s, seed %0d, cycles %0d, compares %0d, differences %0d (%0d new), ",
                                  "words differing %0d of 512, %0d known"}, TWO_PORT ? "2P" : "1P", seed, cycles,
                                 compares, differences, new_differences, words_differing, words_known));
        if (unreached != 0) begin
            $error("%0d cases never reached", unreached);
            $display("SRAM MODELS FAIL");
        end else if (differences == 0 && words_differing == 0) begin
            $display("SRAM MODELS PASS");
        end else begin
            $error("%0d output differences, %0d words differ", differences, words_differing);
            $display("SRAM MODELS FAIL");
        end
        $finish;
    end

endmodule
