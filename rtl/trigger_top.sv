// Top level of the trigger processor: I/O cells, clocks and the processing units.
module trigger_top
  import reg_map_pkg::*;
(
  input  logic [31:0] lane_in,
  input  logic        bunch_clk,
  input  logic        crystal_clk,
  input  logic        eth_osc_clk,
  input  logic        bc0,
  input  logic        l1a,
  output logic [3:0]  cand_out,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  inout  wire         i2c_scl,
  inout  wire         i2c_sda,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  input  logic        board_reset_n,
  output logic        busy,
  output logic        reboot_n,
  output logic [3:0]  led,
  input  logic [4:0]  slot_id
);

  // CLOCKS AND RESETS
  logic clk_ref;
  logic eclk_l;
  logic sclk_l;
  logic eclk_r;
  logic sclk_r;
  logic clk_proc;
  logic clk_bus;
  logic clk_bus_90;
  logic clk_rx;
  logic gear_reset_l;
  logic gear_reset_r;
  logic gear_ready_l;
  logic gear_ready_r;
  logic link_pll_locked;
  logic eth_pll_locked;
  logic rst_sclk_l;
  logic rst_sclk_r;
  logic rst_out_r;
  logic rst_proc, rst_count;
  logic rst_bus;
  logic rst_bus_90;
  logic rst_rx;
  logic crossing_tick_l;
  logic crossing_tick_r;

  logic       rst_control;
  logic [3:0] reset_request;             // left, right, processing, readout
  logic       bunch_global;
  logic       crystal_global;
  logic [1:0] link_pll_lock;
  logic       select_crystal;
  logic       link_pll_reset;
  logic       crystal_flag;
  logic [17:0] gear_status_l;
  logic [17:0] gear_status_r;
  logic       gear_unconfirmed;

  clock_gen u_clock_gen (
    .bunch_clk,
    .crystal_clk,
    .eth_osc_clk,
    .rgmii_rxc,
    .board_reset_n,
    .select_crystal,
    .link_pll_reset,
    .reset_request_left  (reset_request[0]),
    .reset_request_right (reset_request[1]),
    .reset_request_proc  (reset_request[2]),
    .reset_request_bus   (1'b0),
    .clk_ref,
    .eclk_l,
    .sclk_l,
    .eclk_r,
    .sclk_r,
    .clk_proc,
    .clk_bus,
    .clk_bus_90,
    .clk_rx,
    .bunch_global,
    .crystal_global,
    .gear_reset_l,
    .gear_reset_r,
    .gear_ready_l,
    .gear_ready_r,
    .crossing_tick_l,
    .crossing_tick_r,
    .gear_status_l,
    .gear_status_r,
    .gear_unconfirmed,
    .link_pll_locked,
    .link_pll_lock,
    .eth_pll_locked,
    .rst_control,
    .rst_sclk_l,
    .rst_sclk_r,
    .rst_out_r,
    .rst_proc,
    .rst_count,
    .rst_bus,
    .rst_bus_90,
    .rst_rx
  );

  // LANE INPUTS
  logic [31:0][3:0] rx_bits;
  logic [31:0]      delay_load_n;
  logic [31:0]      delay_move;
  logic [31:0]      delay_direction;
  logic [31:0]      delay_cflag;

  // The side is picked by index, because Icarus mis-elaborates the output
  // connections of an instance whose inputs hold a ternary on the genvar.
  wire [1:0] side_eclk       = {eclk_r, eclk_l};
  wire [1:0] side_sclk       = {sclk_r, sclk_l};
  wire [1:0] side_gear_reset = {gear_reset_r, gear_reset_l};

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    lane_io u_lane_io (
      .eclk            (side_eclk[lane / 16]),
      .sclk            (side_sclk[lane / 16]),
      .rst             (side_gear_reset[lane / 16]),
      .pad             (lane_in[lane]),
      .delay_load_n    (delay_load_n[lane]),
      .delay_move      (delay_move[lane]),
      .delay_direction (delay_direction[lane]),
      .delay_cflag     (delay_cflag[lane]),
      .rx_bits         (rx_bits[lane])
    );
  end

  // LINK SIDES
  logic [15:0][17:0] hold_a_l;
  logic [15:0][17:0] hold_b_l;
  logic              hold_parity_l;
  logic              tick_aligned_l;
  logic [15:0][7:0]  lane_status_l;
  logic [4:0][15:0]  counter_value_l;
  logic [3:0]        counter_sel_l;
  logic              counter_clear_l;
  logic [15:0][17:0] hold_a_r;
  logic [15:0][17:0] hold_b_r;
  logic              hold_parity_r;
  logic              tick_aligned_r;
  logic [15:0][7:0]  lane_status_r;
  logic [4:0][15:0]  counter_value_r;
  logic [3:0]        counter_sel_r;
  logic              counter_clear_r;

  link_side #(
    .FIRST_LANE (0)
  ) u_link_left (
    .clk             (sclk_l),
    .rst             (rst_sclk_l),
    .rx_bits         (rx_bits[15:0]),
    .delay_move      (delay_move[15:0]),
    .delay_direction (delay_direction[15:0]),
    .delay_load_n    (delay_load_n[15:0]),
    .delay_cflag     (delay_cflag[15:0]),
    .crossing_tick   (crossing_tick_l),
    .gear_ready      (gear_ready_l),
    .hold_a          (hold_a_l),
    .hold_b          (hold_b_l),
    .hold_parity     (hold_parity_l),
    .tick_aligned    (tick_aligned_l),
    .lane_status     (lane_status_l),
    .counter_sel     (counter_sel_l),
    .counter_value   (counter_value_l),
    .counter_clear   (counter_clear_l)
  );

  link_side #(
    .FIRST_LANE (16)
  ) u_link_right (
    .clk             (sclk_r),
    .rst             (rst_sclk_r),
    .rx_bits         (rx_bits[31:16]),
    .delay_move      (delay_move[31:16]),
    .delay_direction (delay_direction[31:16]),
    .delay_load_n    (delay_load_n[31:16]),
    .delay_cflag     (delay_cflag[31:16]),
    .crossing_tick   (crossing_tick_r),
    .gear_ready      (gear_ready_r),
    .hold_a          (hold_a_r),
    .hold_b          (hold_b_r),
    .hold_parity     (hold_parity_r),
    .tick_aligned    (tick_aligned_r),
    .lane_status     (lane_status_r),
    .counter_sel     (counter_sel_r),
    .counter_value   (counter_value_r),
    .counter_clear   (counter_clear_r)
  );

  // TIMING SYSTEM INPUTS
  // BC0 and L1A are sampled in their I/O cells, so their input delay does
  // not move from one build to the next.
  (* syn_useioff *) logic bc0_sampled;
  (* syn_useioff *) logic l1a_sampled;

  always_ff @(posedge clk_proc) begin
    bc0_sampled <= bc0;
    l1a_sampled <= l1a;
  end

  // An L1A is high for one crossing, two processing cycles, so it is taken
  // on its rising edge, and L1As in consecutive crossings count once. As
  // with BC0, it names the crossing that starts after the edge is seen, so
  // the pulse reaches the readout two cycles later, when bx holds that
  // crossing.
  logic       l1a_last;
  logic [1:0] l1a_rise;

  always_ff @(posedge clk_proc) begin
    l1a_last <= l1a_sampled;
    l1a_rise <= {l1a_rise[0], l1a_sampled && !l1a_last};
  end

  // PROCESSING
  // crystal_flag comes from the supervisor on the bus clock.
  logic [1:0] crystal_sync_proc;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc)
      crystal_sync_proc <= '1;
    else
      crystal_sync_proc <= {crystal_sync_proc[0], crystal_flag};

  // The crossing counter and the deskew follow the selected source, which
  // changes before the PLL reset. crystal_flag stays high until the PLLs are
  // steady again and would hide the first BC0 after a return to the bunch
  // clock. The synchronizer has no reset, because the count leaves its reset
  // up to two cycles after rst_proc and a reset value would mask a BC0 there.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] source_sync_proc = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_proc)
    source_sync_proc <= {source_sync_proc[0], select_crystal};

  logic [47:0] out_hold_a;
  logic [47:0] out_hold_b;
  logic        out_parity;
  logic [11:0] bx;
  logic        schedule_running;
  logic        late_error;
  logic        bc0_error;

  logic [11:0] latency;
  logic [11:0] seed_threshold;
  logic [11:0] pu_tower_cap;
  logic [7:0]  iso_wp1_fraction;
  logic [7:0]  iso_wp2_fraction;
  logic [11:0] bc0_bx;
  logic        gain_we;
  logic [9:0]  gain_addr;
  logic [8:0]  gain_data;

  logic        spy_valid, spy_write, spy_ready, spy_error;
  logic [31:0] spy_address, spy_write_data, spy_read_data;

  logic              ring_strobe, ring_valid;
  logic [4:0]        ring_index;
  logic [11:0]       ring_event;
  logic [31:0][11:0] ring_tower;
  logic              event_flags_valid;
  logic [11:0]       event_flags_bx;
  logic [31:0]       event_mismatch_mask;
  logic              list_strobe;
  logic [11:0]       list_event;
  logic [11:0][31:0] list_cand;
  logic [11:0]       list_flags;
  logic [31:0]       list_crc_mask, list_missing_mask;
  logic [15:0]       window_value_l, window_value_r;
  logic              window_toggle_l, window_toggle_r;
  logic              window_clear_l, window_clear_r;

  proc_core u_proc_core (
    .clk              (clk_proc),
    .rst              (rst_proc),
    .rst_count,
    .bc0              (bc0_sampled),
    .crystal_flag     (crystal_sync_proc[1]),
    .crystal_source   (source_sync_proc[1]),
    .hold_a_l,
    .hold_b_l,
    .hold_parity_l,
    .tick_aligned_l,
    .hold_a_r,
    .hold_b_r,
    .hold_parity_r,
    .tick_aligned_r,
    .latency,
    .seed_threshold,
    .pu_tower_cap,
    .iso_wp1_fraction,
    .iso_wp2_fraction,
    .bc0_bx,
    .gain_we,
    .gain_addr,
    .gain_data,
    .spy_bus_valid      (spy_valid),
    .spy_bus_write      (spy_write),
    .spy_bus_address    (spy_address),
    .spy_bus_write_data (spy_write_data),
    .spy_bus_ready      (spy_ready),
    .spy_bus_error      (spy_error),
    .spy_bus_read_data  (spy_read_data),
    .ring_strobe,
    .ring_valid,
    .ring_index,
    .ring_event,
    .ring_tower,
    .event_flags_valid,
    .event_flags_bx,
    .event_mismatch_mask,
    .list_strobe,
    .list_event,
    .list_cand,
    .list_flags,
    .list_crc_mask,
    .list_missing_mask,
    .out_hold_a,
    .out_hold_b,
    .out_parity,
    .window_sel_l     (counter_sel_l),
    .window_sel_r     (counter_sel_r),
    .window_clear_l,
    .window_clear_r,
    .window_value_l,
    .window_value_r,
    .window_toggle_l,
    .window_toggle_r,
    .bx,
    .schedule_running,
    .late_error,
    .bc0_error
  );

  // CANDIDATE OUTPUTS
  // The output side is reset only with the gearing, so a reset of the right
  // link leaves the output pairs sending with unchanged word timing.
  logic [3:0][3:0] oddr_data;
  logic            tick_aligned_out;

  output_side u_output_side (
    .clk          (sclk_r),
    .rst          (rst_out_r),
    .out_hold_a,
    .out_hold_b,
    .out_parity,
    .crossing_tick (crossing_tick_r),
    .gear_ready    (gear_ready_r),
    .bus_clk       (clk_bus),
    .clock_loss    (crystal_flag),
    .gear_unconfirmed,
    .pipe_reset    (rst_proc),
    .pipe_running  (schedule_running),
    .oddr_data,
    .tick_aligned  (tick_aligned_out)
  );

  for (genvar pair = 0; pair < 4; pair++) begin : g_out
    out_io u_out_io (
      .eclk      (eclk_r),
      .sclk      (sclk_r),
      .rst       (gear_reset_r),
      .oddr_data (oddr_data[pair]),
      .pad       (cand_out[pair])
    );
  end

  // ETHERNET MAC
  // TXC leaves a quarter period after the data, from the 90 degree copy of
  // the bus clock. The PHY leaves reset with the bus domain.
  ODDRX1F u_rgmii_txc (
    .SCLK (clk_bus_90),
    .RST  (rst_bus_90),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

  assign phy_reset_n = !rst_bus;

  logic [47:0] mac_address;
  logic [31:0] ip_address;
  logic        rx_link_up;

  logic        rx_valid, rx_first, rx_last, rx_good;
  logic [7:0]  rx_data;
  logic [31:0] rx_source_ip;
  logic [15:0] rx_source_port, rx_length;
  logic [47:0] rx_source_mac;

  logic        ctl_tx_request, ctl_tx_no_checksum, ctl_tx_read, ctl_tx_done;
  logic [47:0] ctl_tx_dest_mac;
  logic [31:0] ctl_tx_dest_ip;
  logic [15:0] ctl_tx_dest_port, ctl_tx_source_port, ctl_tx_length, ctl_tx_checksum;
  logic [7:0]  ctl_tx_data;

  logic        ro_tx_request, ro_tx_no_checksum, ro_tx_read, ro_tx_done;
  logic [47:0] ro_tx_dest_mac;
  logic [31:0] ro_tx_dest_ip;
  logic [15:0] ro_tx_dest_port, ro_tx_source_port, ro_tx_length, ro_tx_checksum;
  logic [7:0]  ro_tx_data;

  // REGISTER BUS SIGNALS
  logic        bus_valid, bus_write, bus_ready, bus_error;
  logic [31:0] bus_address, bus_write_data, bus_read_data;

  logic [REGION_COUNT-1:0]       region_valid, region_ready, region_error;
  logic [REGION_COUNT-1:0][31:0] region_read_data;
  logic                          region_write;
  logic [31:0]                   region_address, region_write_data;

  eth_mac u_eth_mac (
    .clk_bus            (clk_bus),
    .rst_bus            (rst_bus),
    .clk_rx             (clk_rx),
    .rst_rx             (rst_rx),
    .rgmii_rxd,
    .rgmii_rx_ctl,
    .rgmii_txd,
    .rgmii_tx_ctl,
    .mac_address,
    .ip_address,
    .rx_link_up,
    .rx_valid,
    .rx_data,
    .rx_first,
    .rx_last,
    .rx_good,
    .rx_source_ip,
    .rx_source_port,
    .rx_source_mac,
    .rx_length,
    .ctl_tx_request,
    .ctl_tx_dest_mac,
    .ctl_tx_dest_ip,
    .ctl_tx_dest_port,
    .ctl_tx_source_port,
    .ctl_tx_length,
    .ctl_tx_checksum,
    .ctl_tx_no_checksum,
    .ctl_tx_read,
    .ctl_tx_data,
    .ctl_tx_done,
    .ro_tx_request,
    .ro_tx_dest_mac,
    .ro_tx_dest_ip,
    .ro_tx_dest_port,
    .ro_tx_source_port,
    .ro_tx_length,
    .ro_tx_checksum,
    .ro_tx_no_checksum,
    .ro_tx_read,
    .ro_tx_data,
    .ro_tx_done,
    .bus_valid          (region_valid[REGION_MAC]),
    .bus_write          (region_write),
    .bus_address        (region_address),
    .bus_write_data     (region_write_data),
    .bus_ready          (region_ready[REGION_MAC]),
    .bus_error          (region_error[REGION_MAC]),
    .bus_read_data      (region_read_data[REGION_MAC])
  );

  // CONTROL PORT AND DECODER
  logic [15:0] dropped_requests;
  logic [15:0] short_requests;

  control_unit u_control_unit (
    .clk (clk_bus),
    .rst (rst_bus),
    .rx_link_up,
    .rx_valid,
    .rx_data,
    .rx_first,
    .rx_last,
    .rx_good,
    .rx_source_ip,
    .rx_source_port,
    .rx_source_mac,
    .rx_length,
    .ctl_tx_request,
    .ctl_tx_dest_mac,
    .ctl_tx_dest_ip,
    .ctl_tx_dest_port,
    .ctl_tx_source_port,
    .ctl_tx_length,
    .ctl_tx_checksum,
    .ctl_tx_no_checksum,
    .ctl_tx_read,
    .ctl_tx_data,
    .ctl_tx_done,
    .bus_valid,
    .bus_write,
    .bus_address,
    .bus_write_data,
    .bus_ready,
    .bus_error,
    .bus_read_data,
    .dropped_requests,
    .short_requests
  );

  reg_decode u_reg_decode (
    .clk (clk_bus),
    .rst (rst_bus),
    .bus_valid,
    .bus_write,
    .bus_address,
    .bus_write_data,
    .bus_ready,
    .bus_error,
    .bus_read_data,
    .region_valid,
    .region_write,
    .region_address,
    .region_write_data,
    .region_ready,
    .region_error,
    .region_read_data
  );

  // LANE LOCK STATUS
  // Icarus cannot select a bit of a word picked by the loop index, so the
  // simulations take the same bit with a mask.
  function automatic logic all_locked(input logic [15:0][17:0] words);
    all_locked = 1'b1;
    for (int lane = 0; lane < 16; lane++)
`ifdef SYNTHESIS
      all_locked &= words[lane][16];
`else
      all_locked &= |(words[lane] & 18'h1_0000);
`endif
  endfunction

  logic       lanes_locked_l;
  logic       lanes_locked_r;
  logic [1:0] lanes_sync_l;
  logic [1:0] lanes_sync_r;
  logic       lanes_locked;

  always_ff @(posedge sclk_l or posedge rst_sclk_l)
    if (rst_sclk_l)
      lanes_locked_l <= 1'b0;
    else
      lanes_locked_l <= all_locked(hold_a_l) && all_locked(hold_b_l);

  always_ff @(posedge sclk_r or posedge rst_sclk_r)
    if (rst_sclk_r)
      lanes_locked_r <= 1'b0;
    else
      lanes_locked_r <= all_locked(hold_a_r) && all_locked(hold_b_r);

  // Each side is synchronized on its own, so no logic joins two clocks
  // before the first bus register.
  always_ff @(posedge clk_bus) begin
    lanes_sync_l <= {lanes_sync_l[0], lanes_locked_l};
    lanes_sync_r <= {lanes_sync_r[0], lanes_locked_r};
    lanes_locked <= lanes_sync_l[1] && lanes_sync_r[1];
  end

  // FREQUENCY METER TOGGLES
  // The 40.08 MHz clocks toggle on every rising edge, the faster ones every
  // fourth, so the bus clock samples every level at least twice. nextpnr names
  // a clock after the first of its net names in alphabetical order, so this
  // vector's name must sort after sclk_l and sclk_r, which the crossing list
  // and the timing report use.
  logic [6:0] toggle_source;
  logic [6:0] clock_toggle;

  assign toggle_source = {crystal_global, bunch_global, clk_rx, clk_proc, sclk_r, sclk_l, clk_ref};

  for (genvar index = 0; index < 7; index++) begin : g_toggle
    clock_toggle #(
      .DIVIDE_BITS ((index == 0 || index >= 5) ? 1 : 3)
    ) u_toggle (
      .clk    (toggle_source[index]),
      .toggle (clock_toggle[index])
    );
  end

  // MONITORING
  logic       automatic_switch;
  logic       force_crystal;
  logic [7:0] switch_count;
  logic       i2c_scl_low;
  logic       i2c_sda_low;
  logic       phy_mdio_out;
  logic       phy_mdio_drive;
  logic       flash_sck;
  logic       reboot_pull;

  // The board region synchronizes the slot pins itself.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] slot_id_sync;
  /* verilator lint_on UNUSEDSIGNAL */

  monitor u_monitor (
    .clk                   (clk_bus),
    .rst                   (rst_bus),
    .rst_control,
    .clock_toggle,
    .pll_lock              (link_pll_lock),
    .eth_pll_locked,
    .lanes_locked,
    .link_pll_locked,
    .auto_switch           (automatic_switch),
    .force_crystal,
    .select_crystal,
    .link_pll_reset,
    .crystal_flag,
    .switch_count,
    .flash_bus_valid       (region_valid[REGION_FLASH]),
    .flash_bus_write       (region_write),
    .flash_bus_address     (region_address[15:0]),
    .flash_bus_write_data  (region_write_data),
    .flash_bus_ready       (region_ready[REGION_FLASH]),
    .flash_bus_error       (region_error[REGION_FLASH]),
    .flash_bus_read_data   (region_read_data[REGION_FLASH]),
    .sensor_bus_valid      (region_valid[REGION_MONITOR]),
    .sensor_bus_write      (region_write),
    .sensor_bus_address    (region_address[15:0]),
    .sensor_bus_write_data (region_write_data),
    .sensor_bus_ready      (region_ready[REGION_MONITOR]),
    .sensor_bus_error      (region_error[REGION_MONITOR]),
    .sensor_bus_read_data  (region_read_data[REGION_MONITOR]),
    .i2c_scl_in            (i2c_scl),
    .i2c_sda_in            (i2c_sda),
    .i2c_scl_low,
    .i2c_sda_low,
    .phy_mdc,
    .phy_mdio_in           (phy_mdio),
    .phy_mdio_out,
    .phy_mdio_drive,
    .flash_cs_n,
    .flash_sck,
    .flash_mosi,
    .flash_miso,
    .reboot_pull,
    .led,
    .slot_id,
    .slot_id_sync
  );

  // BOARD REGION
  board_regs u_board_regs (
    .clk              (clk_bus),
    .rst              (rst_bus),
    .bus_valid        (region_valid[REGION_BOARD]),
    .bus_write        (region_write),
    .bus_address      (region_address),
    .bus_write_data   (region_write_data),
    .bus_ready        (region_ready[REGION_BOARD]),
    .bus_error        (region_error[REGION_BOARD]),
    .bus_read_data    (region_read_data[REGION_BOARD]),
    .slot_id,
    .pll_locked       ({eth_pll_locked, link_pll_lock[1], link_pll_lock[0]}),
    .lanes_locked,
    .crystal_mode     (crystal_flag),
    .clock_source     (select_crystal),
    .switch_count,
    .dropped_requests,
    .short_requests,
    .reset_request,
    .automatic_switch,
    .force_crystal,
    .mac_address,
    .ip_address
  );

  // PROCESSING REGION
  logic        proc_valid, proc_write, proc_ready, proc_error;
  logic [31:0] proc_address, proc_write_data, proc_read_data;

  reg_bridge u_proc_bridge (
    .clk_bus,
    .rst_bus,
    .bus_valid         (region_valid[REGION_PROC]),
    .bus_write         (region_write),
    .bus_address       (region_address),
    .bus_write_data    (region_write_data),
    .bus_ready         (region_ready[REGION_PROC]),
    .bus_error         (region_error[REGION_PROC]),
    .bus_read_data     (region_read_data[REGION_PROC]),
    .clk_domain        (clk_proc),
    .rst_domain        (rst_proc),
    .domain_valid      (proc_valid),
    .domain_write      (proc_write),
    .domain_address    (proc_address),
    .domain_write_data (proc_write_data),
    .domain_ready      (proc_ready),
    .domain_error      (proc_error),
    .domain_read_data  (proc_read_data)
  );

  proc_regs u_proc_regs (
    .clk            (clk_proc),
    .rst            (rst_proc),
    .bus_valid      (proc_valid),
    .bus_write      (proc_write),
    .bus_address    (proc_address),
    .bus_write_data (proc_write_data),
    .bus_ready      (proc_ready),
    .bus_error      (proc_error),
    .bus_read_data  (proc_read_data),
    .bx,
    .schedule_running,
    .bc0_error,
    .late_error,
    .latency,
    .seed_threshold,
    .pu_tower_cap,
    .iso_wp1_fraction,
    .iso_wp2_fraction,
    .bc0_bx,
    .gain_we,
    .gain_addr,
    .gain_data
  );

  // SPY AND PLAYBACK REGION
  reg_bridge u_spy_bridge (
    .clk_bus,
    .rst_bus,
    .bus_valid         (region_valid[REGION_SPY]),
    .bus_write         (region_write),
    .bus_address       (region_address),
    .bus_write_data    (region_write_data),
    .bus_ready         (region_ready[REGION_SPY]),
    .bus_error         (region_error[REGION_SPY]),
    .bus_read_data     (region_read_data[REGION_SPY]),
    .clk_domain        (clk_proc),
    .rst_domain        (rst_proc),
    .domain_valid      (spy_valid),
    .domain_write      (spy_write),
    .domain_address    (spy_address),
    .domain_write_data (spy_write_data),
    .domain_ready      (spy_ready),
    .domain_error      (spy_error),
    .domain_read_data  (spy_read_data)
  );

  // LANE REGIONS
  // The link sides give neither the alignment of a lane nor a realign input
  // yet, so ALIGNMENT reads zero and the realign bit of LANE_CONTROL has no
  // effect.
  logic        left_valid, left_write, left_ready, left_error;
  logic [31:0] left_address, left_write_data, left_read_data;
  logic        right_valid, right_write, right_ready, right_error;
  logic [31:0] right_address, right_write_data, right_read_data;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] realign_l, realign_r;
  /* verilator lint_on UNUSEDSIGNAL */

  reg_bridge u_left_bridge (
    .clk_bus,
    .rst_bus,
    .bus_valid         (region_valid[REGION_LEFT]),
    .bus_write         (region_write),
    .bus_address       (region_address),
    .bus_write_data    (region_write_data),
    .bus_ready         (region_ready[REGION_LEFT]),
    .bus_error         (region_error[REGION_LEFT]),
    .bus_read_data     (region_read_data[REGION_LEFT]),
    .clk_domain        (sclk_l),
    .rst_domain        (rst_sclk_l),
    .domain_valid      (left_valid),
    .domain_write      (left_write),
    .domain_address    (left_address),
    .domain_write_data (left_write_data),
    .domain_ready      (left_ready),
    .domain_error      (left_error),
    .domain_read_data  (left_read_data)
  );

  lane_regs u_left_regs (
    .clk            (sclk_l),
    .rst            (rst_sclk_l),
    .bus_valid      (left_valid),
    .bus_write      (left_write),
    .bus_address    (left_address),
    .bus_write_data (left_write_data),
    .bus_ready      (left_ready),
    .bus_error      (left_error),
    .bus_read_data  (left_read_data),
    .lane_status    (lane_status_l),
    .lane_alignment ('0),
    .counter_sel    (counter_sel_l),
    .counter_value  (counter_value_l),
    .counter_clear  (counter_clear_l),
    .lane_realign   (realign_l),
    .window_value   (window_value_l),
    .window_toggle  (window_toggle_l),
    .window_clear   (window_clear_l)
  );

  reg_bridge u_right_bridge (
    .clk_bus,
    .rst_bus,
    .bus_valid         (region_valid[REGION_RIGHT]),
    .bus_write         (region_write),
    .bus_address       (region_address),
    .bus_write_data    (region_write_data),
    .bus_ready         (region_ready[REGION_RIGHT]),
    .bus_error         (region_error[REGION_RIGHT]),
    .bus_read_data     (region_read_data[REGION_RIGHT]),
    .clk_domain        (sclk_r),
    .rst_domain        (rst_sclk_r),
    .domain_valid      (right_valid),
    .domain_write      (right_write),
    .domain_address    (right_address),
    .domain_write_data (right_write_data),
    .domain_ready      (right_ready),
    .domain_error      (right_error),
    .domain_read_data  (right_read_data)
  );

  lane_regs u_right_regs (
    .clk            (sclk_r),
    .rst            (rst_sclk_r),
    .bus_valid      (right_valid),
    .bus_write      (right_write),
    .bus_address    (right_address),
    .bus_write_data (right_write_data),
    .bus_ready      (right_ready),
    .bus_error      (right_error),
    .bus_read_data  (right_read_data),
    .lane_status    (lane_status_r),
    .lane_alignment ('0),
    .counter_sel    (counter_sel_r),
    .counter_value  (counter_value_r),
    .counter_clear  (counter_clear_r),
    .lane_realign   (realign_r),
    .window_value   (window_value_r),
    .window_toggle  (window_toggle_r),
    .window_clear   (window_clear_r)
  );

  // READOUT
  // Offsets below 0x1000 of the region are the processing side registers,
  // reached through a bridge. The rest answers on the bus clock.
  logic        readout_low;
  logic        readout_proc_valid, readout_bus_valid;
  logic        readout_bridge_ready, readout_bridge_error;
  logic [31:0] readout_bridge_read_data;
  logic        readout_bus_ready, readout_bus_error;
  logic [31:0] readout_bus_read_data;
  logic        readout_valid, readout_write, readout_ready, readout_error;
  logic [31:0] readout_address, readout_write_data, readout_read_data;

  assign readout_low        = region_address[15:12] == 4'h0;
  assign readout_proc_valid = region_valid[REGION_READOUT] && readout_low;
  assign readout_bus_valid  = region_valid[REGION_READOUT] && !readout_low;

  assign region_ready[REGION_READOUT]     = readout_bridge_ready || readout_bus_ready;
  assign region_error[REGION_READOUT]     = readout_bridge_error || readout_bus_error;
  assign region_read_data[REGION_READOUT] = readout_bridge_read_data | readout_bus_read_data;

  reg_bridge u_readout_bridge (
    .clk_bus,
    .rst_bus,
    .bus_valid         (readout_proc_valid),
    .bus_write         (region_write),
    .bus_address       (region_address),
    .bus_write_data    (region_write_data),
    .bus_ready         (readout_bridge_ready),
    .bus_error         (readout_bridge_error),
    .bus_read_data     (readout_bridge_read_data),
    .clk_domain        (clk_proc),
    .rst_domain        (rst_proc),
    .domain_valid      (readout_valid),
    .domain_write      (readout_write),
    .domain_address    (readout_address),
    .domain_write_data (readout_write_data),
    .domain_ready      (readout_ready),
    .domain_error      (readout_error),
    .domain_read_data  (readout_read_data)
  );

  readout u_readout (
    .clk_proc,
    .rst_proc,
    .clk_bus,
    .rst_bus,
    .reset_request       (reset_request[3]),
    .ring_strobe,
    .ring_valid,
    .ring_index,
    .ring_event,
    .ring_tower,
    .event_flags_valid,
    .event_flags_bx,
    .event_mismatch_mask,
    .list_strobe,
    .list_event,
    .list_cand,
    .list_flags,
    .list_crc_mask,
    .list_missing_mask,
    .bx,
    .l1a_sampled         (l1a_rise[1]),
    .busy,
    .proc_bus_valid      (readout_valid),
    .proc_bus_write      (readout_write),
    .proc_bus_address    (readout_address),
    .proc_bus_write_data (readout_write_data),
    .proc_bus_ready      (readout_ready),
    .proc_bus_error      (readout_error),
    .proc_bus_read_data  (readout_read_data),
    .bus_valid           (readout_bus_valid),
    .bus_write           (region_write),
    .bus_address         (region_address),
    .bus_write_data      (region_write_data),
    .bus_ready           (readout_bus_ready),
    .bus_error           (readout_bus_error),
    .bus_read_data       (readout_bus_read_data),
    .ro_tx_request,
    .ro_tx_dest_mac,
    .ro_tx_dest_ip,
    .ro_tx_dest_port,
    .ro_tx_source_port,
    .ro_tx_length,
    .ro_tx_checksum,
    .ro_tx_no_checksum,
    .ro_tx_read,
    .ro_tx_data,
    .ro_tx_done
  );

  // OPEN-DRAIN AND TRISTATE LINES
  assign i2c_scl  = i2c_scl_low ? 1'b0 : 1'bz;
  assign i2c_sda  = i2c_sda_low ? 1'b0 : 1'bz;
  assign phy_mdio = phy_mdio_drive ? phy_mdio_out : 1'bz;
  assign reboot_n = reboot_pull ? 1'b0 : 1'bz;

  // The flash clock leaves on the configuration MCLK pin.
  USRMCLK u_flash_clock (
    .USRMCLKI  (flash_sck),
    .USRMCLKTS (1'b0)
  );

  // UNUSED STATUS
  // verilator lint_off UNUSEDSIGNAL
  wire unused = &{1'b0, tick_aligned_out, gear_status_l, gear_status_r};
  // verilator lint_on UNUSEDSIGNAL

endmodule
