// Burst input: skid buffer, framing checks, derotation and sample writes.
module eq_ingress (
    input  logic         clk,
    input  logic         rst_n,

    // BURST INPUT
    input  logic         rx_valid,
    output logic         rx_ready,
    input  logic         rx_last,
    input  logic [11:0]  rx_i0,
    input  logic [11:0]  rx_q0,
    input  logic [11:0]  rx_i1,
    input  logic [11:0]  rx_q1,
    input  logic [4:0]   rx_carrier,
    input  logic [2:0]   rx_slot,
    input  logic [2:0]   rx_tsc,

    // STAGING SET
    input  logic         core_ready,
    input  logic [2:0]   staging_ctrl,        // {avg enable, irc enable, enable}
    input  logic [5:0]   staging_averaging,   // {power shift, cov shift}
    input  logic [207:0] staging_tsc,

    // SAMPLE MEMORIES
    input  logic         fill_half,
    input  logic         fill_half_free,
    output logic         smp_write,
    output logic [8:0]   smp_write_address,
    output logic [31:0]  smp_write_data0,
    output logic [31:0]  smp_write_data1,

    // DESCRIPTOR AND EVENTS
    output logic         descriptor_write,
    output logic [4:0]   descriptor_carrier,
    output logic [2:0]   descriptor_slot,
    output logic [25:0]  descriptor_code,
    output logic [1:0]   descriptor_enables,  // {avg enable, irc enable}
    output logic [5:0]   descriptor_averaging,
    output logic         burst_queued,
    output logic         framing_error,
    output logic         burst_discarded
);

    localparam logic [7:0] LAST_BEAT = 8'd155;
    localparam logic [4:0] CARRIERS = 5'd24;

    // SKID BUFFER
    typedef struct packed {
        logic        last;
        logic [4:0]  carrier;
        logic [2:0]  slot;
        logic [2:0]  tsc;
        logic [11:0] i0;
        logic [11:0] q0;
        logic [11:0] i1;
        logic [11:0] q1;
    } beat_t;

    beat_t      entry0;
    beat_t      entry1;
    logic       write_pointer;
    logic       read_pointer;
    logic [1:0] count;
    logic       accept;
    logic       pop;
    beat_t      head;
    logic       head_valid;

    assign accept = rx_valid && rx_ready;
    assign head = read_pointer ? entry1 : entry0;
    assign head_valid = count != 2'd0;

    // The free entry loads whenever rx_ready is high, valid or not, so the beat ports go
    // straight into registers and rx_valid only moves the pointers.
    always_ff @(posedge clk) begin
        if (rx_ready && !write_pointer) begin
            entry0 <= '{rx_last, rx_carrier, rx_slot, rx_tsc, rx_i0, rx_q0, rx_i1, rx_q1};
        end
        if (rx_ready && write_pointer) begin
            entry1 <= '{rx_last, rx_carrier, rx_slot, rx_tsc, rx_i0, rx_q0, rx_i1, rx_q1};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            count <= 2'd0;
        end else begin
            if (accept) begin
                write_pointer <= !write_pointer;
            end
            if (pop) begin
                read_pointer <= !read_pointer;
            end
            count <= count + {1'b0, accept} - {1'b0, pop};
        end
    end

    // FIRST-BEAT DESCRIPTOR
    // The training code is selected one cycle after the first beat is accepted, from the
    // registered rx_tsc, so that no input port drives the code multiplexer.
    logic        expect_first;
    logic        capture_pending;
    logic        capture_entry;
    logic        descriptor_valid;
    logic [25:0] skid_code;
    logic [2:0]  skid_ctrl;
    logic [5:0]  skid_averaging;
    logic [2:0]  capture_tsc;

    assign capture_tsc = capture_entry ? entry1.tsc : entry0.tsc;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_first <= 1'b1;
            capture_pending <= 1'b0;
            capture_entry <= 1'b0;
        end else begin
            if (accept) begin
                expect_first <= rx_last;
            end
            capture_pending <= accept && expect_first && !rx_last;
            capture_entry <= write_pointer;
        end
    end

    always_ff @(posedge clk) begin
        if (capture_pending) begin
            skid_code <= staging_tsc[26*capture_tsc +: 26];
            skid_ctrl <= staging_ctrl;
            skid_averaging <= staging_averaging;
        end
    end

    // FRAMING
    typedef enum logic [1:0] {
        WAIT_FIRST,
        IN_BURST,
        DROP_TO_LAST
    } framing_t;

    framing_t   framing;
    framing_t   framing_next;
    logic [7:0] beat_index;
    logic [4:0] tag_carrier;
    logic [2:0] tag_slot;
    logic [2:0] tag_tsc;
    logic       burst_enabled;
    logic       bad_carrier;
    logic       tag_change;
    logic       start_burst;
    logic       write_beat;

    assign bad_carrier = head.carrier >= CARRIERS;
    // Both entries are compared with the tag and the result is selected afterwards, which
    // keeps the read-pointer mux out of the compare on the pop path.
    logic tag_change0;
    logic tag_change1;

    assign tag_change0 = (entry0.carrier != tag_carrier) || (entry0.slot != tag_slot) || (entry0.tsc != tag_tsc);
    assign tag_change1 = (entry1.carrier != tag_carrier) || (entry1.slot != tag_slot) || (entry1.tsc != tag_tsc);
    assign tag_change = read_pointer ? tag_change1 : tag_change0;

    always_comb begin
        pop = 1'b0;
        framing_next = framing;
        start_burst = 1'b0;
        write_beat = 1'b0;
        framing_error = 1'b0;
        burst_queued = 1'b0;
        burst_discarded = 1'b0;
        case (framing)
            WAIT_FIRST: begin
                if (head_valid && head.last) begin
                    pop = 1'b1;
                    framing_error = 1'b1;
                end else if (head_valid && descriptor_valid && bad_carrier) begin
                    pop = 1'b1;
                    framing_error = 1'b1;
                    framing_next = DROP_TO_LAST;
                end else if (head_valid && descriptor_valid && (!skid_ctrl[0] || fill_half_free)) begin
                    pop = 1'b1;
                    start_burst = 1'b1;
                    write_beat = skid_ctrl[0];
                    framing_next = IN_BURST;
                end
            end
            IN_BURST: begin
                if (head_valid) begin
                    pop = 1'b1;
                    if (tag_change || (head.last != (beat_index == LAST_BEAT))) begin
                        framing_error = 1'b1;
                        framing_next = DROP_TO_LAST;
                        if (head.last) begin
                            framing_next = WAIT_FIRST;
                        end
                    end else begin
                        write_beat = burst_enabled;
                        if (head.last) begin
                            framing_next = WAIT_FIRST;
                            burst_queued = burst_enabled;
                            burst_discarded = !burst_enabled;
                        end
                    end
                end
            end
            default: begin
                if (head_valid) begin
                    pop = 1'b1;
                    if (head.last) begin
                        framing_next = WAIT_FIRST;
                    end
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framing <= WAIT_FIRST;
            beat_index <= 8'd0;
            descriptor_valid <= 1'b0;
        end else begin
            framing <= framing_next;
            if (framing_next != IN_BURST) begin
                beat_index <= 8'd0;
            end else if (pop) begin
                beat_index <= beat_index + 8'd1;
            end
            if (capture_pending) begin
                descriptor_valid <= 1'b1;
            end else if (pop && framing == WAIT_FIRST && !head.last) begin
                descriptor_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_burst) begin
            tag_carrier <= head.carrier;
            tag_slot <= head.slot;
            tag_tsc <= head.tsc;
            burst_enabled <= skid_ctrl[0];
        end
    end

    // DESCRIPTOR
    assign descriptor_write = start_burst && skid_ctrl[0];
    assign descriptor_carrier = head.carrier;
    assign descriptor_slot = head.slot;
    assign descriptor_code = skid_code;
    assign descriptor_enables = skid_ctrl[2:1];
    assign descriptor_averaging = skid_averaging;

    // DEROTATION
    function automatic logic [11:0] negate(input logic [11:0] value);
        return (value == 12'h800) ? 12'h7FF : -value;
    endfunction

    function automatic logic [31:0] derotate(input logic [11:0] i, input logic [11:0] q, input logic [1:0] phase);
        logic [11:0] i_out;
        logic [11:0] q_out;
        case (phase)
            2'd0: begin
                i_out = i;
                q_out = q;
            end
            2'd1: begin
                i_out = q;
                q_out = negate(i);
            end
            2'd2: begin
                i_out = negate(i);
                q_out = negate(q);
            end
            default: begin
                i_out = negate(q);
                q_out = i;
            end
        endcase
        return {8'd0, q_out, i_out};
    endfunction

    assign smp_write = write_beat;
    assign smp_write_address = {fill_half, beat_index};
    assign smp_write_data0 = derotate(head.i0, head.q0, beat_index[1:0]);
    assign smp_write_data1 = derotate(head.i1, head.q1, beat_index[1:0]);

    // READY
    logic [1:0] count_after;

    assign count_after = count + {1'b0, accept} - {1'b0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_ready <= 1'b0;
        end else begin
            rx_ready <= core_ready && (count_after < 2'd2) && (framing_next != WAIT_FIRST || fill_half_free);
        end
    end

endmodule
