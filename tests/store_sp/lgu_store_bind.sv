bind lgu_psum_store lgu_store_checker #(
  .WIDTH (32 * LANES)
) store_checker (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .read_enable   (read_enable),
  .read_bank     (read_bank),
  .read_address  (read_address),
  .write_enable  (write_enable),
  .write_bank    (write_bank),
  .write_address (write_address),
  .write_data    (write_data),
  .macro_enable  ({store_bank[1].sram.memory.ce_in, store_bank[0].sram.memory.ce_in}),
  .macro_write   ({store_bank[1].sram.memory.we_in, store_bank[0].sram.memory.we_in}),
  .macro_address ({store_bank[1].sram.memory.addr_in, store_bank[0].sram.memory.addr_in}),
  .macro_data    ({store_bank[1].sram.memory.wd_in, store_bank[0].sram.memory.wd_in})
);
