// Sample whitener that feeds one scaled sample pair per trellis step to the branch-metric units.
module eq_whiten #(
    parameter int BMU_COUNT = 8
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic               half,            // address half is added at the top
    input  logic [3:0]         window,
    input  logic [14:0]        gain0,
    input  logic [14:0]        gain1,
    input  logic signed [12:0] l10_re,
    input  logic signed [12:0] l10_im,
    input  logic [4:0]         table_shift,
    output logic               smp_read,
    output logic [7:0]         smp_index,
    input  logic [31:0]        smp_data0,
    input  logic [31:0]        smp_data1,
    output logic               sample_valid,
    output logic [39:0]        sample
);

    localparam int STEP_CYCLES = 16 / BMU_COUNT;
    localparam logic [7:0] LAST_READ = 8'd147;

    // SCALING
    function automatic logic [9:0] scale(input logic signed [31:0] value, input logic [4:0] shift);
        logic signed [31:0] shifted;
        shifted = value >>> shift;
        if (shifted[31:9] == '0 || shifted[31:9] == '1) begin
            return shifted[9:0];
        end
        return shifted[31] ? 10'h200 : 10'h1ff;
    endfunction

    // READ ISSUE
    logic       reading;
    logic [7:0] read_count;
    logic [1:0] read_gap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_count <= '0;
            read_gap <= '0;
            smp_read <= 1'b0;
            smp_index <= '0;
        end else begin
            smp_read <= 1'b0;
            smp_index <= '0;
            if (start) begin
                reading <= 1'b1;
                read_count <= 8'd1;
                read_gap <= 2'(STEP_CYCLES - 1);
                smp_read <= 1'b1;
                smp_index <= 8'(window);
            end else if (reading && read_gap == 2'd0) begin
                smp_read <= 1'b1;
                smp_index <= 8'(window) + read_count;
                read_count <= read_count + 8'd1;
                read_gap <= 2'(STEP_CYCLES - 1);
                if (read_count == LAST_READ) begin
                    reading <= 1'b0;
                end
            end else if (read_gap != 2'd0) begin
                read_gap <= read_gap - 2'd1;
            end
        end
    end

    // VALID PIPELINE
    // Read data arrives three cycles after smp_read, and the arithmetic below takes eight.
    localparam int LATENCY = 11;

    logic [LATENCY-1:0] valid_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[LATENCY-2:0], smp_read};
        end
    end

    assign sample_valid = valid_pipe[LATENCY-1];

    // PRODUCTS WITH L10 AND GAIN0
    logic signed [11:0] y0_re;
    logic signed [11:0] y0_im;
    logic signed [24:0] cross_re_re;    // l10_re * y0_re
    logic signed [24:0] cross_im_im;    // l10_im * y0_im
    logic signed [24:0] cross_re_im;    // l10_re * y0_im
    logic signed [24:0] cross_im_re;    // l10_im * y0_re
    logic signed [27:0] z0_re;
    logic signed [27:0] z0_im;
    logic signed [15:0] gain0_signed;

    assign y0_re = smp_data0[11:0];
    assign y0_im = smp_data0[23:12];
    assign gain0_signed = {1'b0, gain0};

    eq_multiplier #(.A_WIDTH(12), .B_WIDTH(13)) u_cross_re_re (.clk(clk), .a(y0_re), .b(l10_re), .product(cross_re_re));
    eq_multiplier #(.A_WIDTH(12), .B_WIDTH(13)) u_cross_im_im (.clk(clk), .a(y0_im), .b(l10_im), .product(cross_im_im));
    eq_multiplier #(.A_WIDTH(12), .B_WIDTH(13)) u_cross_re_im (.clk(clk), .a(y0_im), .b(l10_re), .product(cross_re_im));
    eq_multiplier #(.A_WIDTH(12), .B_WIDTH(13)) u_cross_im_re (.clk(clk), .a(y0_re), .b(l10_im), .product(cross_im_re));
    eq_multiplier #(.A_WIDTH(12), .B_WIDTH(16)) u_z0_re (.clk(clk), .a(y0_re), .b(gain0_signed), .product(z0_re));
    eq_multiplier #(.A_WIDTH(12), .B_WIDTH(16)) u_z0_im (.clk(clk), .a(y0_im), .b(gain0_signed), .product(z0_im));

    // ANTENNA 1 DELAY
    logic [23:0] y1_delay [3];

    always_ff @(posedge clk) begin
        y1_delay[0] <= smp_data1[23:0];
        y1_delay[1] <= y1_delay[0];
        y1_delay[2] <= y1_delay[1];
    end

    // RESIDUAL OF ANTENNA 1
    logic signed [11:0] y1_re;
    logic signed [11:0] y1_im;
    logic signed [25:0] cross_re;
    logic signed [25:0] cross_im;
    logic signed [15:0] residual_re;
    logic signed [15:0] residual_im;
    logic [19:0]        scaled0 [4];

    assign y1_re = y1_delay[2][11:0];
    assign y1_im = y1_delay[2][23:12];
    assign cross_re = 26'(cross_re_re) - 26'(cross_im_im);
    assign cross_im = 26'(cross_re_im) + 26'(cross_im_re);

    always_ff @(posedge clk) begin
        residual_re <= 16'(y1_re) - 16'(cross_re >>> 10);
        residual_im <= 16'(y1_im) - 16'(cross_im >>> 10);
        scaled0[0] <= {scale(32'(z0_im), table_shift), scale(32'(z0_re), table_shift)};
        scaled0[1] <= scaled0[0];
        scaled0[2] <= scaled0[1];
        scaled0[3] <= scaled0[2];
    end

    // GAIN1 PRODUCTS
    logic signed [31:0] z1_re;
    logic signed [31:0] z1_im;
    logic signed [15:0] gain1_signed;

    assign gain1_signed = {1'b0, gain1};

    eq_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_z1_re (.clk(clk), .a(residual_re), .b(gain1_signed), .product(z1_re));
    eq_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_z1_im (.clk(clk), .a(residual_im), .b(gain1_signed), .product(z1_im));

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
        sample <= {scale(z1_im, table_shift), scale(z1_re, table_shift), scaled0[3]};
    end

endmodule
