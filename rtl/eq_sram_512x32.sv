// Wrapper of the 512x32 dual-port SRAM macro, write on port 0 and read on port 1.
module eq_sram_512x32 (
    input  logic          clk,
    input  logic          scan_en,
    input  logic          write_enable,
    input  logic [3:0]    write_mask,
    input  logic [8:0]    write_address,
    input  logic [31:0]   write_data,
    input  logic          read_enable,
    input  logic [8:0]    read_address,
    output logic [31:0]   read_data
);

    // INPUT REGISTERS
    logic          csb0;
    logic          web0;
    logic [3:0]    write_mask_n;
    logic [8:0]    write_address_n;
    logic [31:0]   din0;
    logic          csb1;
    logic [8:0]    read_address_n;

    always_ff @(posedge clk) begin
        csb0            <= ~write_enable;
        web0            <= ~write_enable;
        write_mask_n    <= ~write_mask;
        write_address_n <= ~write_address;
        din0            <= write_data;
        csb1            <= ~read_enable;
        read_address_n  <= ~read_address;
    end

    // PIN DRIVERS
    // Each address and mask pin has its own inverter, because the macro's 0.04 ns
    // slew limit on these pins can only be met by a strong cell placed at the pin.
    logic [8:0]    addr0;
    logic [8:0]    addr1;
    logic [3:0]    wmask0;

    sky130_fd_sc_hd__clkinv_8 u_addr0_inv_0 (.A(write_address_n[0]), .Y(addr0[0]));
    sky130_fd_sc_hd__clkinv_8 u_addr0_inv_1 (.A(write_address_n[1]), .Y(addr0[1]));
    sky130_fd_sc_hd__clkinv_8 u_addr0_inv_2 (.A(write_address_n[2]), .Y(addr0[2]));
    sky130_fd_sc_hd__clkinv_8 u_addr0_inv_3 (.A(write_address_n[3]), .Y(addr0[3]));
    sky130_fd_sc_hd__clkinv_8 u_addr0_inv_4 (.A(write_address_n[4]), .Y(addr0[4]));
    sky130_fd_sc_hd__clkinv_8 u_addr0_inv_5 (.A(write_address_n[5]), .Y(addr0[5]));
    sky130_fd_sc_hd__clkinv_8 u_addr0_inv_6 (.A(write_address_n[6]), .Y(addr0[6]));
    sky130_fd_sc_hd__clkinv_8 u_addr0_inv_7 (.A(write_address_n[7]), .Y(addr0[7]));
    sky130_fd_sc_hd__clkinv_8 u_addr0_inv_8 (.A(write_address_n[8]), .Y(addr0[8]));

    sky130_fd_sc_hd__clkinv_8 u_addr1_inv_0 (.A(read_address_n[0]), .Y(addr1[0]));
    sky130_fd_sc_hd__clkinv_8 u_addr1_inv_1 (.A(read_address_n[1]), .Y(addr1[1]));
    sky130_fd_sc_hd__clkinv_8 u_addr1_inv_2 (.A(read_address_n[2]), .Y(addr1[2]));
    sky130_fd_sc_hd__clkinv_8 u_addr1_inv_3 (.A(read_address_n[3]), .Y(addr1[3]));
    sky130_fd_sc_hd__clkinv_8 u_addr1_inv_4 (.A(read_address_n[4]), .Y(addr1[4]));
    sky130_fd_sc_hd__clkinv_8 u_addr1_inv_5 (.A(read_address_n[5]), .Y(addr1[5]));
    sky130_fd_sc_hd__clkinv_8 u_addr1_inv_6 (.A(read_address_n[6]), .Y(addr1[6]));
    sky130_fd_sc_hd__clkinv_8 u_addr1_inv_7 (.A(read_address_n[7]), .Y(addr1[7]));
    sky130_fd_sc_hd__clkinv_8 u_addr1_inv_8 (.A(read_address_n[8]), .Y(addr1[8]));

    sky130_fd_sc_hd__clkinv_8 u_wmask0_inv_0 (.A(write_mask_n[0]), .Y(wmask0[0]));
    sky130_fd_sc_hd__clkinv_8 u_wmask0_inv_1 (.A(write_mask_n[1]), .Y(wmask0[1]));
    sky130_fd_sc_hd__clkinv_8 u_wmask0_inv_2 (.A(write_mask_n[2]), .Y(wmask0[2]));
    sky130_fd_sc_hd__clkinv_8 u_wmask0_inv_3 (.A(write_mask_n[3]), .Y(wmask0[3]));

    // MACRO
    logic [31:0]   dout0;
    logic [31:0]   dout1;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (csb0),
        .web0   (web0),
        .wmask0 (wmask0),
        .addr0  (addr0),
        .din0   (din0),
        .dout0  (dout0),
        .clk1   (clk),
        .csb1   (csb1),
        .addr1  (addr1),
        .dout1  (dout1)
    );

    // READ CAPTURE
    // dout1 is valid only from the falling edge to just after the next rising edge, so the
    // capture register takes it with a gated clock and has no enable mux in the half-period path.
    logic          read_pending1;
    logic          read_pending2;
    logic          capture_clk;

    always_ff @(posedge clk) begin
        read_pending1 <= read_enable;
        read_pending2 <= read_pending1;
    end

    eq_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (read_pending2),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        read_data <= dout1;
    end

endmodule
