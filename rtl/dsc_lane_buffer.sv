module dsc_lane_buffer (
  input  logic          clk,
  input  logic          write_enable,
  input  logic          write_half,
  input  logic [2:0]    write_bank,
  input  logic [6:0]    write_address,
  input  logic [63:0]   write_data,
  input  logic          read_enable,
  input  logic          read_half,
  input  logic [55:0]   read_address,
  output logic [1023:0] read_data
);

  logic [15:0]   macro_enable;
  logic [15:0]   macro_write;
  logic [6:0]    macro_address [16];

  // macro select, index 8 * half + bank
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 8; k++) begin
        macro_write[8*h+k] = write_enable && (write_half == h[0]) && (write_bank == k[2:0]);
        macro_enable[8*h+k] = macro_write[8*h+k] || (read_enable && (read_half == h[0]));
        macro_address[8*h+k] = macro_write[8*h+k] ? write_address : read_address[7*k +: 7];
      end
    end
  end

  // half 0
  dsc_sram_128x64 u_bank0_half0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (write_data),
    .read_data  (read_data[64*0 +: 64])
  );

  dsc_sram_128x64 u_bank1_half0 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (write_data),
    .read_data  (read_data[64*1 +: 64])
  );

  dsc_sram_128x64 u_bank2_half0 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (write_data),
    .read_data  (read_data[64*2 +: 64])
  );

  dsc_sram_128x64 u_bank3_half0 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (write_data),
    .read_data  (read_data[64*3 +: 64])
  );

  dsc_sram_128x64 u_bank4_half0 (
    .clk        (clk),
    .enable     (macro_enable[4]),
    .write      (macro_write[4]),
    .address    (macro_address[4]),
    .write_data (write_data),
    .read_data  (read_data[64*4 +: 64])
  );

  dsc_sram_128x64 u_bank5_half0 (
    .clk        (clk),
    .enable     (macro_enable[5]),
    .write      (macro_write[5]),
    .address    (macro_address[5]),
    .write_data (write_data),
    .read_data  (read_data[64*5 +: 64])
  );

  dsc_sram_128x64 u_bank6_half0 (
    .clk        (clk),
    .enable     (macro_enable[6]),
    .write      (macro_write[6]),
    .address    (macro_address[6]),
    .write_data (write_data),
    .read_data  (read_data[64*6 +: 64])
  );

  dsc_sram_128x64 u_bank7_half0 (
    .clk        (clk),
    .enable     (macro_enable[7]),
    .write      (macro_write[7]),
    .address    (macro_address[7]),
    .write_data (write_data),
    .read_data  (read_data[64*7 +: 64])
  );

  // half 1
  dsc_sram_128x64 u_bank0_half1 (
    .clk        (clk),
    .enable     (macro_enable[8]),
    .write      (macro_write[8]),
    .address    (macro_address[8]),
    .write_data (write_data),
    .read_data  (read_data[64*8 +: 64])
  );

  dsc_sram_128x64 u_bank1_half1 (
    .clk        (clk),
    .enable     (macro_enable[9]),
    .write      (macro_write[9]),
    .address    (macro_address[9]),
    .write_data (write_data),
    .read_data  (read_data[64*9 +: 64])
  );

  dsc_sram_128x64 u_bank2_half1 (
    .clk        (clk),
    .enable     (macro_enable[10]),
    .write      (macro_write[10]),
    .address    (macro_address[10]),
    .write_data (write_data),
    .read_data  (read_data[64*10 +: 64])
  );

  dsc_sram_128x64 u_bank3_half1 (
    .clk        (clk),
    .enable     (macro_enable[11]),
    .write      (macro_write[11]),
    .address    (macro_address[11]),
    .write_data (write_data),
    .read_data  (read_data[64*11 +: 64])
  );

  dsc_sram_128x64 u_bank4_half1 (
    .clk        (clk),
    .enable     (macro_enable[12]),
    .write      (macro_write[12]),
    .address    (macro_address[12]),
    .write_data (write_data),
    .read_data  (read_data[64*12 +: 64])
  );

  dsc_sram_128x64 u_bank5_half1 (
    .clk        (clk),
    .enable     (macro_enable[13]),
    .write      (macro_write[13]),
    .address    (macro_address[13]),
    .write_data (write_data),
    .read_data  (read_data[64*13 +: 64])
  );

  dsc_sram_128x64 u_bank6_half1 (
    .clk        (clk),
    .enable     (macro_enable[14]),
    .write      (macro_write[14]),
    .address    (macro_address[14]),
    .write_data (write_data),
    .read_data  (read_data[64*14 +: 64])
  );

  dsc_sram_128x64 u_bank7_half1 (
    .clk        (clk),
    .enable     (macro_enable[15]),
    .write      (macro_write[15]),
    .address    (macro_address[15]),
    .write_data (write_data),
    .read_data  (read_data[64*15 +: 64])
  );

endmodule
