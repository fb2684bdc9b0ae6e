// Saloum-THC top level: compute domain, configuration slave, four tiles and ten memories
module thc_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        shot_in_valid,
  output logic        shot_in_ready,
  input  logic [71:0] shot_in_data,
  output logic        shot_out_valid,
  output logic [71:0] shot_out_data,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [21:0] scan_in,
  output logic [21:0] scan_out
);

  localparam int TILES = thc_pkg::TILES;

  // Compute reset
  logic rst_n_sync;

  thc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n_sync)
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[5:0] = '0;

  // Configuration slave and crossing
  logic        set_arrived;
  logic        set_ready;
  logic [11:0] set_a_r;
  logic [11:0] set_a_s;
  logic [11:0] set_c;
  logic [11:0] set_k_r;
  logic [11:0] set_k_s;
  logic [11:0] set_g;
  logic [15:0] set_step;
  logic [4:0]  set_shift;
  logic [15:0] status_step_count;
  logic        status_running;
  logic        status_grid_cold;
  logic [8:0]  status_sweep_max;

  thc_config u_config (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .set_arrived(set_arrived),
    .set_ready(set_ready),
    .set_a_r(set_a_r),
    .set_a_s(set_a_s),
    .set_c(set_c),
    .set_k_r(set_k_r),
    .set_k_s(set_k_s),
    .set_g(set_g),
    .set_step(set_step),
    .set_shift(set_shift),
    .status_step_count(status_step_count),
    .status_running(status_running),
    .status_grid_cold(status_grid_cold),
    .status_sweep_max(status_sweep_max)
  );

  // Sweep sequencer
  logic [11:0] cfg_a_r;
  logic [11:0] cfg_a_s;
  logic [11:0] cfg_c;
  logic [11:0] cfg_k_r;
  logic [11:0] cfg_k_s;
  logic [11:0] cfg_g;
  logic [4:0]  shift;
  logic        running;
  logic        boundary;
  logic        energy_bank;
  logic        grid_bank;
  logic        disp_zero;
  logic [1:0]  pending;
  logic        sweep_active;
  logic        energy_request;
  logic [7:0]  energy_word;
  logic        state_request;
  logic [6:0]  state_word;
  logic        state_zero;
  logic [TILES-1:0] result_nonzero;
  logic [TILES-1:0] result_changed;
  logic [TILES-1:0] state_write_last;
  logic        disp_write_last;

  thc_sweep_seq u_sweep_seq (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .set_arrived(set_arrived),
    .set_ready(set_ready),
    .set_a_r(set_a_r),
    .set_a_s(set_a_s),
    .set_c(set_c),
    .set_k_r(set_k_r),
    .set_k_s(set_k_s),
    .set_g(set_g),
    .set_step(set_step),
    .set_shift(set_shift),
    .cfg_a_r(cfg_a_r),
    .cfg_a_s(cfg_a_s),
    .cfg_c(cfg_c),
    .cfg_k_r(cfg_k_r),
    .cfg_k_s(cfg_k_s),
    .cfg_g(cfg_g),
    .shift(shift),
    .running(running),
    .boundary(boundary),
    .energy_bank(energy_bank),
    .grid_bank(grid_bank),
    .disp_zero(disp_zero),
    .pending(pending),
    .sweep_active(sweep_active),
    .energy_request(energy_request),
    .energy_word(energy_word),
    .state_request(state_request),
    .state_word(state_word),
    .state_zero(state_zero),
    .result_nonzero(result_nonzero),
    .result_changed(result_changed),
    .state_write_last(state_write_last[0]),
    .disp_write_last(disp_write_last),
    .status_step_count(status_step_count),
    .status_running(status_running),
    .status_grid_cold(status_grid_cold),
    .status_sweep_max(status_sweep_max)
  );

  // Shot input
  logic        accept;
  logic        shot_valid;
  logic        shot_entry;
  logic [71:0] entry_data [2];
  logic        entry_energy_bank [2];
  logic        entry_disp_buffer [2];
  logic        entry_disp_zero [2];
  logic [4:0]  entry_shift [2];

  thc_shot_input u_shot_input (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .start(set_ready),
    .energy_bank(energy_bank),
    .disp_buffer(grid_bank),
    .disp_zero(disp_zero),
    .shift(shift),
    .shot_in_valid(shot_in_valid),
    .shot_in_ready(shot_in_ready),
    .shot_in_data(shot_in_data),
    .accept(accept),
    .shot_valid(shot_valid),
    .shot_entry(shot_entry),
    .entry_data(entry_data),
    .entry_energy_bank(entry_energy_bank),
    .entry_disp_buffer(entry_disp_buffer),
    .entry_disp_zero(entry_disp_zero),
    .entry_shift(entry_shift)
  );

  // Deposit and energy banks
  logic        sweep_valid;
  logic [63:0] energy_capture [2];
  logic        energy_enable [2];
  logic        energy_write [2];
  logic        energy_read [2];
  logic [7:0]  energy_address [2];
  logic [63:0] energy_write_data;
  logic [63:0] energy_read_data [2];

  thc_deposit u_deposit (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .running(running),
    .accept(accept),
    .accept_bank(energy_bank),
    .clear(boundary),
    .clear_bank(!energy_bank),
    .pending(pending),
    .shot_valid(shot_valid),
    .shot_entry(shot_entry),
    .entry_data(entry_data),
    .entry_energy_bank(entry_energy_bank),
    .entry_shift(entry_shift),
    .sweep_read(energy_request),
    .sweep_word(energy_word),
    .sweep_bank(!energy_bank),
    .sweep_valid(sweep_valid),
    .capture(energy_capture),
    .memory_enable(energy_enable),
    .memory_write(energy_write),
    .memory_read(energy_read),
    .memory_address(energy_address),
    .memory_write_data(energy_write_data),
    .memory_read_data(energy_read_data)
  );

  // Interpolator and shot output
  logic        disp_read_valid;
  logic        disp_read_buffer;
  logic [7:0]  disp_read_address [2];
  logic [31:0] disp_capture [4];
  logic        corrected_valid;
  logic [71:0] corrected_data;

  thc_interp u_interp (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .shot_valid(shot_valid),
    .shot_entry(shot_entry),
    .entry_data(entry_data),
    .entry_disp_buffer(entry_disp_buffer),
    .entry_disp_zero(entry_disp_zero),
    .read_valid(disp_read_valid),
    .read_buffer(disp_read_buffer),
    .read_address(disp_read_address),
    .capture(disp_capture),
    .corrected_valid(corrected_valid),
    .corrected_data(corrected_data)
  );

  thc_shot_output u_shot_output (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .corrected_valid(corrected_valid),
    .corrected_data(corrected_data),
    .shot_out_valid(shot_out_valid),
    .shot_out_data(shot_out_data)
  );

  // Tile feeds
  logic        feed_in_valid [TILES];
  logic        feed_in_first [TILES];
  logic [15:0] feed_in_r [TILES];
  logic [15:0] feed_in_s [TILES];
  logic [15:0] feed_in_energy [TILES];
  logic        feed_out_valid [TILES];
  logic [15:0] feed_out_r [TILES];
  logic [15:0] feed_out_s [TILES];
  logic [7:0]  feed_out_dx [TILES];
  logic [7:0]  feed_out_dy [TILES];
  logic        feed_out_changed [TILES];
  logic [15:0] halo_up_out_r [TILES];
  logic [15:0] halo_up_out_s [TILES];
  logic [15:0] halo_dn_out_r [TILES];
  logic [15:0] halo_dn_out_s [TILES];

  thc_energy_feeder u_energy_feeder (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .active(sweep_active),
    .read_request(energy_request),
    .read_bank(!energy_bank),
    .read_valid(sweep_valid),
    .capture(energy_capture),
    .feed_in_energy(feed_in_energy)
  );

  // State banks
  logic        state_enable [TILES];
  logic        state_write [TILES];
  logic        state_read [TILES];
  logic [7:0]  state_address [TILES];
  logic [63:0] state_write_data [TILES];
  logic [63:0] state_read_data [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_state
    thc_state_feeder u_state_feeder (
      .clk(clk),
      .rst_n(rst_n_sync),
      .scan_en(scan_en),
      .active(sweep_active),
      .read_request(state_request),
      .read_word(state_word),
      .read_bank(grid_bank),
      .read_zero(state_zero),
      .feed_in_valid(feed_in_valid[t]),
      .feed_in_first(feed_in_first[t]),
      .feed_in_r(feed_in_r[t]),
      .feed_in_s(feed_in_s[t]),
      .feed_out_valid(feed_out_valid[t]),
      .feed_out_r(feed_out_r[t]),
      .feed_out_s(feed_out_s[t]),
      .feed_out_changed(feed_out_changed[t]),
      .result_nonzero(result_nonzero[t]),
      .result_changed(result_changed[t]),
      .write_last(state_write_last[t]),
      .memory_enable(state_enable[t]),
      .memory_write(state_write[t]),
      .memory_read(state_read[t]),
      .memory_address(state_address[t]),
      .memory_write_data(state_write_data[t]),
      .memory_read_data(state_read_data[t])
    );
  end

  // Displacement buffers
  logic        disp_enable [4];
  logic        disp_write [4];
  logic        disp_read [4];
  logic [7:0]  disp_address [4];
  logic [31:0] disp_write_data [4];
  logic [31:0] disp_read_data [4];

  thc_disp_feeder u_disp_feeder (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .active(sweep_active),
    .write_buffer(!grid_bank),
    .feed_out_valid(feed_out_valid[0]),
    .feed_out_dx(feed_out_dx),
    .feed_out_dy(feed_out_dy),
    .write_last(disp_write_last),
    .read_valid(disp_read_valid),
    .read_buffer(disp_read_buffer),
    .read_address(disp_read_address),
    .capture(disp_capture),
    .memory_enable(disp_enable),
    .memory_write(disp_write),
    .memory_read(disp_read),
    .memory_address(disp_address),
    .memory_write_data(disp_write_data),
    .memory_read_data(disp_read_data)
  );

  // Memories
  thc_sram_256x64 u_sram_s0 (
    .clk(clk),
    .enable(state_enable[0]),
    .write(state_write[0]),
    .read(state_read[0]),
    .address(state_address[0]),
    .write_data(state_write_data[0]),
    .bit_mask('1),
    .read_data(state_read_data[0])
  );

  thc_sram_256x64 u_sram_s1 (
    .clk(clk),
    .enable(state_enable[1]),
    .write(state_write[1]),
    .read(state_read[1]),
    .address(state_address[1]),
    .write_data(state_write_data[1]),
    .bit_mask('1),
    .read_data(state_read_data[1])
  );

  thc_sram_256x64 u_sram_s2 (
    .clk(clk),
    .enable(state_enable[2]),
    .write(state_write[2]),
    .read(state_read[2]),
    .address(state_address[2]),
    .write_data(state_write_data[2]),
    .bit_mask('1),
    .read_data(state_read_data[2])
  );

  thc_sram_256x64 u_sram_s3 (
    .clk(clk),
    .enable(state_enable[3]),
    .write(state_write[3]),
    .read(state_read[3]),
    .address(state_address[3]),
    .write_data(state_write_data[3]),
    .bit_mask('1),
    .read_data(state_read_data[3])
  );

  thc_sram_256x64 u_sram_ea (
    .clk(clk),
    .enable(energy_enable[0]),
    .write(energy_write[0]),
    .read(energy_read[0]),
    .address(energy_address[0]),
    .write_data(energy_write_data),
    .bit_mask('1),
    .read_data(energy_read_data[0])
  );

  thc_sram_256x64 u_sram_eb (
    .clk(clk),
    .enable(energy_enable[1]),
    .write(energy_write[1]),
    .read(energy_read[1]),
    .address(energy_address[1]),
    .write_data(energy_write_data),
    .bit_mask('1),
    .read_data(energy_read_data[1])
  );

  thc_sram_256x32 u_sram_da0 (
    .clk(clk),
    .enable(disp_enable[0]),
    .write(disp_write[0]),
    .read(disp_read[0]),
    .address(disp_address[0]),
    .write_data(disp_write_data[0]),
    .bit_mask('1),
    .read_data(disp_read_data[0])
  );

  thc_sram_256x32 u_sram_da1 (
    .clk(clk),
    .enable(disp_enable[1]),
    .write(disp_write[1]),
    .read(disp_read[1]),
    .address(disp_address[1]),
    .write_data(disp_write_data[1]),
    .bit_mask('1),
    .read_data(disp_read_data[1])
  );

  thc_sram_256x32 u_sram_db0 (
    .clk(clk),
    .enable(disp_enable[2]),
    .write(disp_write[2]),
    .read(disp_read[2]),
    .address(disp_address[2]),
    .write_data(disp_write_data[2]),
    .bit_mask('1),
    .read_data(disp_read_data[2])
  );

  thc_sram_256x32 u_sram_db1 (
    .clk(clk),
    .enable(disp_enable[3]),
    .write(disp_write[3]),
    .read(disp_read[3]),
    .address(disp_address[3]),
    .write_data(disp_write_data[3]),
    .bit_mask('1),
    .read_data(disp_read_data[3])
  );

  // Tiles, with the halo passed between neighbours
  thc_tile u_tile0 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:6]),
    .scan_out(scan_out[9:6]),
    .cfg_a_r(cfg_a_r),
    .cfg_a_s(cfg_a_s),
    .cfg_c(cfg_c),
    .cfg_k_r(cfg_k_r),
    .cfg_k_s(cfg_k_s),
    .cfg_g(cfg_g),
    .feed_in_valid(feed_in_valid[0]),
    .feed_in_first(feed_in_first[0]),
    .feed_in_r(feed_in_r[0]),
    .feed_in_s(feed_in_s[0]),
    .feed_in_energy(feed_in_energy[0]),
    .feed_out_valid(feed_out_valid[0]),
    .feed_out_r(feed_out_r[0]),
    .feed_out_s(feed_out_s[0]),
    .feed_out_dx(feed_out_dx[0]),
    .feed_out_dy(feed_out_dy[0]),
    .feed_out_changed(feed_out_changed[0]),
    .halo_up_in_r('0),
    .halo_up_in_s('0),
    .halo_up_out_r(halo_up_out_r[0]),
    .halo_up_out_s(halo_up_out_s[0]),
    .halo_dn_in_r(halo_up_out_r[1]),
    .halo_dn_in_s(halo_up_out_s[1]),
    .halo_dn_out_r(halo_dn_out_r[0]),
    .halo_dn_out_s(halo_dn_out_s[0])
  );

  thc_tile u_tile1 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[13:10]),
    .scan_out(scan_out[13:10]),
    .cfg_a_r(cfg_a_r),
    .cfg_a_s(cfg_a_s),
    .cfg_c(cfg_c),
    .cfg_k_r(cfg_k_r),
    .cfg_k_s(cfg_k_s),
    .cfg_g(cfg_g),
    .feed_in_valid(feed_in_valid[1]),
    .feed_in_first(feed_in_first[1]),
    .feed_in_r(feed_in_r[1]),
    .feed_in_s(feed_in_s[1]),
    .feed_in_energy(feed_in_energy[1]),
    .feed_out_valid(feed_out_valid[1]),
    .feed_out_r(feed_out_r[1]),
    .feed_out_s(feed_out_s[1]),
    .feed_out_dx(feed_out_dx[1]),
    .feed_out_dy(feed_out_dy[1]),
    .feed_out_changed(feed_out_changed[1]),
    .halo_up_in_r(halo_dn_out_r[0]),
    .halo_up_in_s(halo_dn_out_s[0]),
    .halo_up_out_r(halo_up_out_r[1]),
    .halo_up_out_s(halo_up_out_s[1]),
    .halo_dn_in_r(halo_up_out_r[2]),
    .halo_dn_in_s(halo_up_out_s[2]),
    .halo_dn_out_r(halo_dn_out_r[1]),
    .halo_dn_out_s(halo_dn_out_s[1])
  );

  thc_tile u_tile2 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[17:14]),
    .scan_out(scan_out[17:14]),
    .cfg_a_r(cfg_a_r),
    .cfg_a_s(cfg_a_s),
    .cfg_c(cfg_c),
    .cfg_k_r(cfg_k_r),
    .cfg_k_s(cfg_k_s),
    .cfg_g(cfg_g),
    .feed_in_valid(feed_in_valid[2]),
    .feed_in_first(feed_in_first[2]),
    .feed_in_r(feed_in_r[2]),
    .feed_in_s(feed_in_s[2]),
    .feed_in_energy(feed_in_energy[2]),
    .feed_out_valid(feed_out_valid[2]),
    .feed_out_r(feed_out_r[2]),
    .feed_out_s(feed_out_s[2]),
    .feed_out_dx(feed_out_dx[2]),
    .feed_out_dy(feed_out_dy[2]),
    .feed_out_changed(feed_out_changed[2]),
    .halo_up_in_r(halo_dn_out_r[1]),
    .halo_up_in_s(halo_dn_out_s[1]),
    .halo_up_out_r(halo_up_out_r[2]),
    .halo_up_out_s(halo_up_out_s[2]),
    .halo_dn_in_r(halo_up_out_r[3]),
    .halo_dn_in_s(halo_up_out_s[3]),
    .halo_dn_out_r(halo_dn_out_r[2]),
    .halo_dn_out_s(halo_dn_out_s[2])
  );

  thc_tile u_tile3 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[21:18]),
    .scan_out(scan_out[21:18]),
    .cfg_a_r(cfg_a_r),
    .cfg_a_s(cfg_a_s),
    .cfg_c(cfg_c),
    .cfg_k_r(cfg_k_r),
    .cfg_k_s(cfg_k_s),
    .cfg_g(cfg_g),
    .feed_in_valid(feed_in_valid[3]),
    .feed_in_first(feed_in_first[3]),
    .feed_in_r(feed_in_r[3]),
    .feed_in_s(feed_in_s[3]),
    .feed_in_energy(feed_in_energy[3]),
    .feed_out_valid(feed_out_valid[3]),
    .feed_out_r(feed_out_r[3]),
    .feed_out_s(feed_out_s[3]),
    .feed_out_dx(feed_out_dx[3]),
    .feed_out_dy(feed_out_dy[3]),
    .feed_out_changed(feed_out_changed[3]),
    .halo_up_in_r(halo_dn_out_r[2]),
    .halo_up_in_s(halo_dn_out_s[2]),
    .halo_up_out_r(halo_up_out_r[3]),
    .halo_up_out_s(halo_up_out_s[3]),
    .halo_dn_in_r('0),
    .halo_dn_in_s('0),
    .halo_dn_out_r(halo_dn_out_r[3]),
    .halo_dn_out_s(halo_dn_out_s[3])
  );

endmodule
