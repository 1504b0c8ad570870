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
    logic [2:0] read_delay;
    logic       product_valid;
    logic       residual_valid;
    logic       gain_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay <= '0;
            product_valid <= 1'b0;
            residual_valid <= 1'b0;
            gain_valid <= 1'b0;
            sample_valid <= 1'b0;
        end else begin
            read_delay <= {read_delay[1:0], smp_read};
            product_valid <= read_delay[2];
            residual_valid <= product_valid;
            gain_valid <= residual_valid;
            sample_valid <= gain_valid;
        end
    end

    // PRODUCTS WITH L10 AND GAIN0
    logic signed [11:0] y0_re;
    logic signed [11:0] y0_im;
    logic signed [24:0] cross_re_re;    // l10_re * y0_re
    logic signed [24:0] cross_im_im;    // l10_im * y0_im
    logic signed [24:0] cross_re_im;    // l10_re * y0_im
    logic signed [24:0] cross_im_re;    // l10_im * y0_re
    logic signed [26:0] z0_re;
    logic signed [26:0] z0_im;
    logic signed [11:0] y1_re;
    logic signed [11:0] y1_im;

    assign y0_re = smp_data0[11:0];
    assign y0_im = smp_data0[23:12];

    always_ff @(posedge clk) begin
        cross_re_re <= l10_re * y0_re;
        cross_im_im <= l10_im * y0_im;
        cross_re_im <= l10_re * y0_im;
        cross_im_re <= l10_im * y0_re;
        z0_re <= y0_re * signed'({1'b0, gain0});
        z0_im <= y0_im * signed'({1'b0, gain0});
        y1_re <= smp_data1[11:0];
        y1_im <= smp_data1[23:12];
    end

    // RESIDUAL OF ANTENNA 1
    logic signed [25:0] cross_re;
    logic signed [25:0] cross_im;
    logic signed [15:0] residual_re;
    logic signed [15:0] residual_im;
    logic [19:0]        scaled0_residual;

    assign cross_re = 26'(cross_re_re) - 26'(cross_im_im);
    assign cross_im = 26'(cross_re_im) + 26'(cross_im_re);

    always_ff @(posedge clk) begin
        residual_re <= 16'(y1_re) - 16'(cross_re >>> 10);
        residual_im <= 16'(y1_im) - 16'(cross_im >>> 10);
        scaled0_residual <= {scale(32'(z0_im), table_shift), scale(32'(z0_re), table_shift)};
    end

    // GAIN1 PRODUCTS
    logic signed [31:0] z1_re;
    logic signed [31:0] z1_im;
    logic [19:0]        scaled0_gain;

    always_ff @(posedge clk) begin
        z1_re <= residual_re * signed'({1'b0, gain1});
        z1_im <= residual_im * signed'({1'b0, gain1});
        scaled0_gain <= scaled0_residual;
    end

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
        sample <= {scale(z1_im, table_shift), scale(z1_re, table_shift), scaled0_gain};
    end

endmodule
