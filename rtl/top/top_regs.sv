// Top registers
module top_regs (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        req_valid,
    input  logic        req_write,
    input  logic [11:0] req_addr,
    input  logic [31:0] req_wdata,

    output logic        resp_valid,
    output logic [11:0] resp_addr,
    output logic [31:0] resp_data,

    output logic [15:0] owner_map,
    output logic [3:0]  contrib,
    output logic [31:0] wait_limit,
    output logic [31:0] watchdog,

    input  logic        stalled,
    input  logic        discarding,
    input  logic [1:0]  sweep_count,
    input  logic        sweep_dropped,
    input  logic        discard_pulse,
    input  logic        red_stall_pulse,
    input  logic        result_pulse,
    input  logic        sum_pulse,

    output logic [7:0]  port_cfg_wr,
    output logic [3:0]  port_cfg_addr,
    output logic [31:0] port_cfg_wdata,
    input  logic [31:0] port_cfg_rdata [8]
);

    // Decode the request
    logic       top_space;
    logic       port_space;
    logic       top_write;
    logic [2:0] port_index;

    assign top_space = req_addr[11:8] == 4'h0;
    assign port_space = req_addr[11:7] == 5'b0001_0;
    assign port_index = req_addr[6:4];
    assign top_write = req_valid && req_write && top_space;

    // Hold the writable registers
    logic [3:0] clamped_contrib;

    always_comb begin
        if (req_wdata == 32'd0) begin
            clamped_contrib = 4'd1;
        end else if (req_wdata > 32'd9) begin
            clamped_contrib = 4'd9;
        end else begin
            clamped_contrib = req_wdata[3:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owner_map <= 16'h8888;
            contrib <= 4'd1;
            wait_limit <= 32'd4096;
            watchdog <= 32'd65536;
        end else if (top_write) begin
            case (req_addr[7:0])
                8'h01: owner_map <= req_wdata[15:0];
                8'h02: contrib <= clamped_contrib;
                8'h05: wait_limit <= req_wdata;
                8'h06: watchdog <= req_wdata;
                default: ;
            endcase
        end
    end

    // Count events
    logic [31:0] discarded;
    logic [31:0] red_stalls;
    logic [31:0] results;
    logic [31:0] sums;
    logic        dropped;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            discarded <= '0;
            red_stalls <= '0;
            results <= '0;
            sums <= '0;
            dropped <= 1'b0;
        end else begin
            discarded <= discarded + 32'(discard_pulse);
            red_stalls <= red_stalls + 32'(red_stall_pulse);
            results <= results + 32'(result_pulse);
            sums <= sums + 32'(sum_pulse);
            if (sweep_dropped) begin
                dropped <= 1'b1;
            end
        end
    end

    // Drive the port register buses
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_cfg_wr <= '0;
        end else begin
            for (int n = 0; n < 8; n++) begin
                port_cfg_wr[n] <= req_valid && req_write && port_space && port_index == 3'(n);
            end
        end
    end

    always_ff @(posedge clk) begin
        port_cfg_addr <= req_addr[3:0];
        port_cfg_wdata <= req_wdata;
    end

    // Read stage 2: sample the top register
    logic        read_2;
    logic [11:0] addr_2;
    logic        read_3;
    logic [11:0] addr_3;
    logic [31:0] top_data_3;
    logic [31:0] top_value;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_2 <= 1'b0;
            read_3 <= 1'b0;
        end else begin
            read_2 <= req_valid && !req_write;
            read_3 <= read_2;
        end
    end

    always_comb begin
        top_value = 32'd0;
        if (addr_2[11:8] == 4'h0) begin
            case (addr_2[7:0])
                8'h00: top_value = 32'hEC4A_2A01;
                8'h01: top_value = {16'd0, owner_map};
                8'h02: top_value = {28'd0, contrib};
                8'h03: top_value = {30'd0, sweep_count};
                8'h05: top_value = wait_limit;
                8'h06: top_value = watchdog;
                8'h07: top_value = {27'd0, dropped, sweep_count != 2'd0, sweep_count == 2'd2, discarding, stalled};
                8'h08: top_value = discarded;
                8'h09: top_value = red_stalls;
                8'h0A: top_value = results;
                8'h0B: top_value = sums;
                default: top_value = 32'd0;
            endcase
        end
    end

    // Read stage 3: sample every port's read data. The wires from the row take most of a cycle,
    // so the port is chosen only in the next stage, from a decode made here.
    logic [31:0] port_data_4 [8];
    logic [7:0]  port_select_4;
    logic        read_4;
    logic [11:0] addr_4;
    logic [31:0] top_data_4;

    always_ff @(posedge clk) begin
        addr_2 <= req_addr;
        addr_3 <= addr_2;
        top_data_3 <= top_value;
        addr_4 <= addr_3;
        top_data_4 <= top_data_3;
        for (int n = 0; n < 8; n++) begin
            port_data_4[n] <= port_cfg_rdata[n];
            port_select_4[n] <= addr_3[11:7] == 5'b0001_0 && addr_3[6:4] == 3'(n);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_4 <= 1'b0;
        end else begin
            read_4 <= read_3;
        end
    end

    // Read stage 4: choose the port's read data and register the response
    logic [31:0] port_value;

    always_comb begin
        port_value = 32'd0;
        for (int n = 0; n < 8; n++) begin
            port_value = port_value | (port_data_4[n] & {32{port_select_4[n]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            resp_valid <= 1'b0;
        end else begin
            resp_valid <= read_4;
        end
    end

    always_ff @(posedge clk) begin
        resp_addr <= addr_4;
        resp_data <= top_data_4 | port_value;
    end

endmodule
