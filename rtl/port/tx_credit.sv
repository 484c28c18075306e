// Link credits and window counts
module tx_credit (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       offer_rst_n,
    input  logic       load,
    input  logic [4:0] align_act_free,
    input  logic [4:0] align_act_freed,
    input  logic [2:0] align_psum_free,
    input  logic [2:0] align_psum_freed,
    input  logic [5:0] align_slot_rel,
    input  logic [5:0] align_group_rel,
    input  logic       align_win_flushed,
    input  logic       header_valid,
    input  logic       link_up,
    input  logic       link_up_next,
    input  logic [4:0] peer_act_freed,
    input  logic [2:0] peer_psum_freed,
    input  logic [5:0] peer_slot_rel,
    input  logic [5:0] peer_group_rel,
    input  logic       accept_act,
    input  logic       accept_psum,
    input  logic       send_act,
    input  logic       send_psum,
    input  logic       win_flush,
    input  logic       offer_hold,
    output logic       act_open,
    output logic       psum_open,
    output logic [4:0] act_credit,
    output logic [2:0] psum_credit,
    output logic [5:0] win_peer_slot_rel,
    output logic [5:0] win_peer_group_rel,
    output logic       win_live,
    output logic       own_flushed,
    output logic       far_flushed
);

    localparam logic [4:0] ActPool = 5'd16;
    localparam logic [2:0] PsumPool = 3'd4;

    logic [4:0] act_sent;
    logic [4:0] act_seen;
    logic [1:0] act_reserved;
    logic [2:0] psum_sent;
    logic [2:0] psum_seen;
    logic [1:0] psum_reserved;
    logic [4:0] act_outstanding;
    logic [2:0] psum_outstanding;
    logic [5:0] act_used;
    logic [3:0] psum_used;
    logic       both_flushed;
    logic       neither_flushed;

    // Load the sent and last seen counts together, so that credit equals the advertised free space
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            act_sent  <= '0;
            act_seen  <= '0;
            psum_sent <= '0;
            psum_seen <= '0;
        end else if (load) begin
            act_sent  <= align_act_freed + ActPool - align_act_free;
            act_seen  <= align_act_freed;
            psum_sent <= align_psum_freed + PsumPool - align_psum_free;
            psum_seen <= align_psum_freed;
        end else begin
            if (send_act) begin
                act_sent <= act_sent + 5'd1;
            end
            if (send_psum) begin
                psum_sent <= psum_sent + 3'd1;
            end
            if (header_valid && link_up) begin
                act_seen  <= peer_act_freed;
                psum_seen <= peer_psum_freed;
            end
        end
    end

    // Reserve credit for flits taken from egr_* until their header leaves
    always_ff @(posedge clk) begin
        if (!rst_n || win_flush) begin
            act_reserved  <= '0;
            psum_reserved <= '0;
        end else begin
            act_reserved  <= act_reserved + {1'b0, accept_act} - {1'b0, send_act};
            psum_reserved <= psum_reserved + {1'b0, accept_psum} - {1'b0, send_psum};
        end
    end

    // Credit left for one more header
    assign act_outstanding = act_sent - act_seen;
    assign psum_outstanding = psum_sent - psum_seen;
    assign act_used = {1'b0, act_outstanding} + {4'd0, act_reserved};
    assign psum_used = {1'b0, psum_outstanding} + {2'd0, psum_reserved};
    assign act_open = (act_used < {1'b0, ActPool});
    assign psum_open = (psum_used < {1'b0, PsumPool});

    // A difference larger than the pool gives no credit
    assign act_credit = (act_outstanding > ActPool) ? 5'd0 : ActPool - act_outstanding;
    assign psum_credit = (psum_outstanding > PsumPool) ? 3'd0 : PsumPool - psum_outstanding;

    // Window flush flags and the peer's release counts
    assign both_flushed = own_flushed && align_win_flushed;
    assign neither_flushed = !own_flushed && !align_win_flushed;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            own_flushed        <= 1'b1;
            far_flushed        <= 1'b0;
            win_peer_slot_rel  <= '0;
            win_peer_group_rel <= '0;
        end else if (win_flush) begin
            own_flushed <= 1'b1;
        end else if (load) begin
            own_flushed <= own_flushed && !align_win_flushed;
            far_flushed <= align_win_flushed && !own_flushed;
            if (both_flushed) begin
                win_peer_slot_rel  <= '0;
                win_peer_group_rel <= '0;
            end else if (neither_flushed) begin
                win_peer_slot_rel  <= align_slot_rel;
                win_peer_group_rel <= align_group_rel;
            end
        end else if (header_valid && link_up && win_live) begin
            win_peer_slot_rel  <= peer_slot_rel;
            win_peer_group_rel <= peer_group_rel;
        end
    end

    // Drop win_live at the first edge of rst_n, like ing_valid and egr_ready
    always_ff @(posedge clk) begin
        if (!rst_n || !offer_rst_n || offer_hold || win_flush) begin
            win_live <= 1'b0;
        end else if (load) begin
            win_live <= both_flushed || neither_flushed;
        end else if (!link_up_next) begin
            win_live <= 1'b0;
        end
    end

endmodule
