// Port egress
module port_egress #(
    parameter logic [2:0] PORT = 3'd0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    input  logic        data_bus_in_valid,
    input  logic [2:0]  data_bus_in_port,
    input  logic        data_bus_in_first,
    input  logic [63:0] data_bus_in_data,
    output logic        data_bus_out_valid,
    output logic [2:0]  data_bus_out_port,
    output logic        data_bus_out_first,
    output logic [63:0] data_bus_out_data,

    input  logic        psum_bus_in_valid,
    input  logic [2:0]  psum_bus_in_port,
    input  logic        psum_bus_in_first,
    input  logic [63:0] psum_bus_in_data,
    output logic        psum_bus_out_valid,
    output logic [2:0]  psum_bus_out_port,
    output logic        psum_bus_out_first,
    output logic [63:0] psum_bus_out_data,

    output logic [63:0] egr_data,
    output logic        egr_valid,
    output logic        egr_first,
    output logic        egr_class,
    input  logic [1:0]  egr_ready,

    output logic        data_pop_pulse,
    output logic        psum_pop_pulse
);

    localparam int DEPTH = 16;

    logic [63:0] head_data [2];
    logic [1:0]  has_flit;
    logic [1:0]  pop;
    logic [$clog2(DEPTH):0] count [2];
    logic        in_flit;
    logic [1:0]  left;
    logic        moved;
    logic        other;

    // Register both buses at this column
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            data_bus_out_valid <= 1'b0;
            psum_bus_out_valid <= 1'b0;
        end else begin
            data_bus_out_valid <= data_bus_in_valid;
            psum_bus_out_valid <= psum_bus_in_valid;
        end
    end

    always_ff @(posedge clk) begin
        data_bus_out_port <= data_bus_in_port;
        data_bus_out_first <= data_bus_in_first;
        data_bus_out_data <= data_bus_in_data;
        psum_bus_out_port <= psum_bus_in_port;
        psum_bus_out_first <= psum_bus_in_first;
        psum_bus_out_data <= psum_bus_in_data;
    end

    // Queue DATA (class 0) and PSUM (class 1) flits for this port
    flit_queue #(.DEPTH(DEPTH)) u_data_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (flush),
        .push      (data_bus_out_valid && data_bus_out_port == PORT),
        .push_first(data_bus_out_first),
        .push_data (data_bus_out_data),
        .pop       (pop[0]),
        .head_data (head_data[0]),
        .has_flit  (has_flit[0]),
        .count     (count[0])
    );

    flit_queue #(.DEPTH(DEPTH)) u_psum_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (flush),
        .push      (psum_bus_out_valid && psum_bus_out_port == PORT),
        .push_first(psum_bus_out_first),
        .push_data (psum_bus_out_data),
        .pop       (pop[1]),
        .head_data (head_data[1]),
        .has_flit  (has_flit[1]),
        .count     (count[1])
    );

    // Offer whole flits, one class at a time
    assign egr_valid = in_flit || has_flit[egr_class];
    assign egr_first = !in_flit;
    assign egr_data = head_data[egr_class];
    assign moved = egr_valid && egr_ready[egr_class];
    assign pop[0] = moved && !egr_class;
    assign pop[1] = moved && egr_class;
    assign other = !egr_class;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            in_flit <= 1'b0;
            left <= '0;
            egr_class <= 1'b0;
        end else if (moved && !in_flit) begin
            left <= egr_data[29:28];
            in_flit <= egr_data[29:28] != 2'd0;
        end else if (moved) begin
            left <= left - 1'b1;
            in_flit <= left != 2'd1;
            if (left == 2'd1 && has_flit[other]) begin
                egr_class <= other;
            end
        end else if (!in_flit) begin
            // Swap to the other class while this header waits for credit
            if (has_flit[other] && egr_ready[other] && !(has_flit[egr_class] && egr_ready[egr_class])) begin
                egr_class <= other;
            end else if (has_flit[other] && !has_flit[egr_class]) begin
                egr_class <= other;
            end
        end
    end

    // Return queue space to the writers
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            data_pop_pulse <= 1'b0;
            psum_pop_pulse <= 1'b0;
        end else begin
            data_pop_pulse <= pop[0];
            psum_pop_pulse <= pop[1];
        end
    end

endmodule
