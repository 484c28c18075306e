// Port egress
module port_egress #(
    parameter logic [2:0] PORT = 3'd0,
    parameter int DATA_WORDS = 12,
    parameter int PSUM_WORDS = 12
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        flush,

    input  logic        bus_valid,
    input  logic [2:0]  bus_port,
    input  logic        bus_class,
    input  logic        bus_two,
    input  logic        bus_first_a,
    input  logic        bus_first_b,
    input  logic [63:0] bus_data_a,
    input  logic [63:0] bus_data_b,

    output logic [63:0] egr_data,
    output logic        egr_valid,
    output logic        egr_first,
    output logic        egr_class,
    input  logic [1:0]  egr_ready,

    output logic        data_pop_pulse,
    output logic        psum_pop_pulse
);

    logic [1:0]  push;
    logic [63:0] head_data [2];
    logic [1:0]  has_flit;
    logic [1:0]  pop;
    logic        in_flit;
    logic [1:0]  left;
    logic        moved;
    logic        other;

    // Take both bus words when they are for this port
    assign push[0] = bus_valid && bus_port == PORT && !bus_class;
    assign push[1] = bus_valid && bus_port == PORT && bus_class;

    // Queue DATA (class 0) and PSUM (class 1) flits
    for (genvar c = 0; c < 2; c++) begin : g_queue
        flit_queue #(.DEPTH(c == 0 ? DATA_WORDS : PSUM_WORDS)) u_queue (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .clear     (flush),
            .push_a    (push[c]),
            .first_a   (bus_first_a),
            .data_a    (bus_data_a),
            .push_b    (push[c] && bus_two),
            .first_b   (bus_first_b),
            .data_b    (bus_data_b),
            .pop       (pop[c]),
            .head_data (head_data[c]),
            .has_flit  (has_flit[c]),
            .count     ()
        );
    end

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
