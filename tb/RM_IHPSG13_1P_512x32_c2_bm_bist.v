// Simulation model of the kit's 512x32 single-port SRAM that can plant a stuck bit
`timescale 1ns / 1ps

module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM
);

    localparam int PLAN_SIZE = 8;

    reg [31:0] memory [0:511];
    reg [31:0] read_word;

    // Pins in use
    wire        bist    = A_BIST_EN == 1'b1;
    wire [8:0]  address = bist ? A_BIST_ADDR : A_ADDR;
    wire [31:0] data    = bist ? A_BIST_DIN : A_DIN;
    wire [31:0] mask    = bist ? A_BIST_BM : A_BM;
    wire        enable  = bist ? A_BIST_MEN : A_MEN;
    wire        write   = bist ? A_BIST_WEN : A_WEN;
    wire        read    = bist ? A_BIST_REN : A_REN;
    wire        clock   = bist ? A_BIST_CLK : A_CLK;

    // Fault plan. +sram_faultN=FRAGMENT:ADDRESS:BIT:VALUE sticks BIT of word
    // ADDRESS at VALUE during the Nth complete BIST run, in every macro whose
    // name contains FRAGMENT. Backslashes and spaces are dropped from the name
    // first, so that one fragment finds the macro in the RTL and in a flat
    // netlist alike.
    bit        plan_used [PLAN_SIZE];
    int        plan_address [PLAN_SIZE];
    int        plan_bit [PLAN_SIZE];
    bit        plan_value [PLAN_SIZE];
    int        completed_runs;
    int        bist_cycles;
    bit        fault_on;
    int        fault_address;
    int        fault_bit;
    bit        fault_value;

    function automatic string plain_name(string name);
        string result;
        result = "";
        for (int index = 0; index < name.len(); index++)
            if (name.getc(index) != "\\" && name.getc(index) != " ")
                result = {result, name.substr(index, index)};
        return result;
    endfunction

    function automatic bit contains(string text, string fragment);
        if (fragment.len() == 0)
            return 0;
        for (int index = 0; index + fragment.len() <= text.len(); index++)
            if (text.substr(index, index + fragment.len() - 1) == fragment)
                return 1;
        return 0;
    endfunction

    // FRAGMENT:ADDRESS:BIT:VALUE, split at the last three colons
    task automatic take_fault(int run, string text, string name);
        int colon [3];
        int found;
        found = 0;
        for (int index = text.len() - 1; index >= 0 && found < 3; index--)
            if (text.getc(index) == ":") begin
                colon[found] = index;
                found++;
            end
        if (found < 3 || colon[2] == 0) begin
            $display("BENCH FAIL sram_fault%0d=%s is not FRAGMENT:ADDRESS:BIT:VALUE", run, text);
            return;
        end
        if (!contains(name, text.substr(0, colon[2] - 1)))
            return;
        plan_used[run - 1] = 1;
        plan_address[run - 1] = text.substr(colon[2] + 1, colon[1] - 1).atoi();
        plan_bit[run - 1] = text.substr(colon[1] + 1, colon[0] - 1).atoi();
        plan_value[run - 1] = text.substr(colon[0] + 1, text.len() - 1).atoi() != 0;
        $display("%s: stuck-at-%0d at word %0d bit %0d in BIST run %0d", name, plan_value[run - 1],
                 plan_address[run - 1], plan_bit[run - 1], run);
    endtask

    function automatic void select_fault();
        fault_on = completed_runs < PLAN_SIZE && plan_used[completed_runs];
        fault_address = fault_on ? plan_address[completed_runs] : 0;
        fault_bit = fault_on ? plan_bit[completed_runs] : 0;
        fault_value = fault_on ? plan_value[completed_runs] : 0;
    endfunction

    initial begin
        string name;
        string text;
        name = plain_name($sformatf("%m"));
        for (int run = 0; run < PLAN_SIZE; run++)
            plan_used[run] = 0;
        if ($value$plusargs("sram_fault1=%s", text)) take_fault(1, text, name);
        if ($value$plusargs("sram_fault2=%s", text)) take_fault(2, text, name);
        if ($value$plusargs("sram_fault3=%s", text)) take_fault(3, text, name);
        if ($value$plusargs("sram_fault4=%s", text)) take_fault(4, text, name);
        if ($value$plusargs("sram_fault5=%s", text)) take_fault(5, text, name);
        if ($value$plusargs("sram_fault6=%s", text)) take_fault(6, text, name);
        if ($value$plusargs("sram_fault7=%s", text)) take_fault(7, text, name);
        if ($value$plusargs("sram_fault8=%s", text)) take_fault(8, text, name);
        completed_runs = 0;
        bist_cycles = 0;
        select_fault();
    end

    // A run counts once BIST_EN has been high for most of a March, so that a
    // random start state that sets it before reset counts for nothing.
    always @(posedge A_CLK) begin
        if (A_BIST_EN === 1'b1) begin
            bist_cycles = bist_cycles + 1;
        end else begin
            if (bist_cycles > 4096) begin
                completed_runs = completed_runs + 1;
                select_fault();
            end
            bist_cycles = 0;
        end
    end

    function automatic [31:0] stored(input [8:0] at);
        reg [31:0] word;
        word = memory[at];
        if (fault_on && at == fault_address[8:0])
            word[fault_bit] = fault_value;
        return word;
    endfunction

    always @(posedge clock) begin
        if (enable == 1'b1 && write == 1'b1) begin
            memory[address] <= (memory[address] & ~mask) | (data & mask);
            if (read == 1'b1)
                read_word <= (memory[address] & ~mask) | (data & mask);
        end else if (enable == 1'b1 && read == 1'b1) begin
            read_word <= stored(address);
        end
    end

    assign A_DOUT = read_word;

endmodule
