// Unit testbench of the monitoring unit.
`timescale 1ps/1ps

module tb_monitor;

  string scenario;
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  // CLOCKS
  // The bunch clock and the crystal are given in ppm from 40.08 MHz. Each
  // edge is placed from a running real time, so rounding never adds up.
  logic   clk = 1'b0;
  logic   bunch = 1'b0;
  logic   crystal = 1'b0;
  logic   sclk = 1'b0;
  logic   sclk_l = 1'b0;
  logic   clk_proc = 1'b0;
  logic   clk_rx = 1'b0;

  real    bunch_ppm = 0.0;
  int     bunch_mode = 0;                  // 0 running, 1 stopped, 2 noise, 3 fixed period
  real    bunch_fixed_ps = 50_000.0;
  real    bunch_offset_ps = 0.0;
  realtime last_bunch_rise = 0;

  always #4000 clk = !clk;
  always #4158 sclk = !sclk;
  always #4158 sclk_l = !sclk_l;
  always #6237 clk_proc = !clk_proc;
  always #4001 clk_rx = !clk_rx;

  initial begin
    real next_ps;
    real half_ps;
    next_ps = 1_000.0 + bunch_offset_ps;
    #1;
    next_ps = 1_000.0 + bunch_offset_ps;
    forever begin
      case (bunch_mode)
        1: begin
          #1000;
          next_ps = $realtime + 1000.0;
          continue;
        end
        2: half_ps = 2_000.0 + 38_000.0 * real'($urandom_range(0, 1000)) / 1000.0;
        3: half_ps = bunch_fixed_ps / 2.0;
        default: half_ps = 1.0e12 / (40.08e6 * (1.0 + bunch_ppm * 1.0e-6)) / 2.0;
      endcase
      next_ps = next_ps + half_ps;
      #(next_ps - $realtime);
      if (bunch_mode == 1) continue;
      bunch = !bunch;
      if (bunch) last_bunch_rise = $realtime;
    end
  end

  initial begin
    real next_ps;
    next_ps = 0.0;
    forever begin
      next_ps = next_ps + 1.0e12 / (40.08e6 * (1.0 + 20.0e-6)) / 2.0;
      #(next_ps - $realtime);
      crystal = !crystal;
    end
  end

  // RESETS
  logic rst = 1'b1;
  logic rst_control = 1'b1;

  // DUT SIGNALS
  logic        select_crystal;
  logic        link_pll_reset;
  logic        crystal_flag;
  logic [7:0]  switch_count;
  logic        auto_switch = 1'b1;
  logic        force_crystal = 1'b0;
  logic        link_pll_locked;
  logic [1:0]  pll_lock;
  logic [6:0]  toggles;
  logic        clk_ref;

  logic        flash_valid = 1'b0;
  logic        flash_write = 1'b0;
  logic [15:0] flash_address = '0;
  logic [31:0] flash_write_data = '0;
  logic        flash_ready;
  logic        flash_error;
  logic [31:0] flash_read_data;
  logic        sensor_valid = 1'b0;
  logic        sensor_write = 1'b0;
  logic [15:0] sensor_address = '0;
  logic [31:0] sensor_write_data = '0;
  logic        sensor_ready;
  logic        sensor_error;
  logic [31:0] sensor_read_data;

  logic        scl_low_m, sda_low_m, scl_low_s, sda_low_s;
  wire         scl = !(scl_low_m || scl_low_s);
  wire         sda = !(sda_low_m || sda_low_s);
  logic        mdc, mdio_out, mdio_drive, phy_drive, phy_value;
  wire         mdio = mdio_drive ? mdio_out : phy_drive ? phy_value : 1'b1;
  logic        flash_cs_n, flash_sck, flash_mosi, flash_miso;
  logic        reboot_pull;
  logic [3:0]  led;
  logic [4:0]  slot_id = 5'd19;
  logic [4:0]  slot_id_sync;

  // REFERENCE AND PLL LOCK
  // The link PLLs lose lock without a reference edge for 60 ns, with a
  // period more than 3 % off, or in reset, and lock 3 us after all is well.
  // The steadiness filter of clock_gen (1024 bus cycles) follows.
  assign clk_ref = select_crystal ? crystal : bunch;

  realtime last_ref_rise = 0;
  realtime ref_bad_since = 0;
  logic    lock_model = 1'b0;
  logic    lock_forced_low = 1'b0;
  int      steady_count = 0;

  always @(posedge clk_ref) begin
    if (last_ref_rise != 0 && ($realtime - last_ref_rise < 24_200 || $realtime - last_ref_rise > 25_700))
      ref_bad_since = $realtime;
    last_ref_rise = $realtime;
  end

  always @(posedge clk) begin
    if (link_pll_reset || $realtime - last_ref_rise > 60_000)
      ref_bad_since = $realtime;
    lock_model <= $realtime - ref_bad_since > 3_000_000;
  end

  assign pll_lock = {2{lock_model && !lock_forced_low}};

  always @(posedge clk) begin
    if (!(&pll_lock))
      steady_count <= 0;
    else if (steady_count < 1024)
      steady_count <= steady_count + 1;
  end

  assign link_pll_locked = steady_count >= 1024;

  // MEASURED CLOCKS
  clock_toggle #(.DIVIDE_BITS(1)) u_toggle_ref     (.clk(clk_ref),  .toggle(toggles[0]));
  clock_toggle #(.DIVIDE_BITS(3)) u_toggle_sclk_l  (.clk(sclk_l),   .toggle(toggles[1]));
  clock_toggle #(.DIVIDE_BITS(3)) u_toggle_sclk_r  (.clk(sclk),     .toggle(toggles[2]));
  clock_toggle #(.DIVIDE_BITS(3)) u_toggle_proc    (.clk(clk_proc), .toggle(toggles[3]));
  clock_toggle #(.DIVIDE_BITS(3)) u_toggle_rx      (.clk(clk_rx),   .toggle(toggles[4]));
  clock_toggle #(.DIVIDE_BITS(1)) u_toggle_bunch   (.clk(bunch),    .toggle(toggles[5]));
  clock_toggle #(.DIVIDE_BITS(1)) u_toggle_crystal (.clk(crystal),  .toggle(toggles[6]));

  monitor u_dut (
    .clk,
    .rst,
    .rst_control,
    .clock_toggle          (toggles),
    .pll_lock,
    .eth_pll_locked        (1'b1),
    .lanes_locked          (1'b1),
    .link_pll_locked,
    .auto_switch,
    .force_crystal,
    .select_crystal,
    .link_pll_reset,
    .crystal_flag,
    .switch_count,
    .flash_bus_valid       (flash_valid),
    .flash_bus_write       (flash_write),
    .flash_bus_address     (flash_address),
    .flash_bus_write_data  (flash_write_data),
    .flash_bus_ready       (flash_ready),
    .flash_bus_error       (flash_error),
    .flash_bus_read_data   (flash_read_data),
    .sensor_bus_valid      (sensor_valid),
    .sensor_bus_write      (sensor_write),
    .sensor_bus_address    (sensor_address),
    .sensor_bus_write_data (sensor_write_data),
    .sensor_bus_ready      (sensor_ready),
    .sensor_bus_error      (sensor_error),
    .sensor_bus_read_data  (sensor_read_data),
    .i2c_scl_in            (scl),
    .i2c_sda_in            (sda),
    .i2c_scl_low           (scl_low_m),
    .i2c_sda_low           (sda_low_m),
    .phy_mdc               (mdc),
    .phy_mdio_in           (mdio),
    .phy_mdio_out          (mdio_out),
    .phy_mdio_drive        (mdio_drive),
    .flash_cs_n,
    .flash_sck,
    .flash_mosi,
    .flash_miso,
    .reboot_pull,
    .led,
    .slot_id,
    .slot_id_sync
  );

  spi_flash_model #(
    .ERASE_PS   (200_000_000),
    .PROGRAM_PS (20_000_000)
  ) u_flash (
    .cs_n (flash_cs_n),
    .sck  (flash_sck),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  i2c_slave_model u_sensor (.scl, .sda, .scl_low(scl_low_s), .sda_low(sda_low_s));
  mdio_phy_model  u_phy    (.mdc, .mdio, .drive(phy_drive), .value(phy_value));

  // CLOCK LOSS MARK AT THE OUTPUT SIDE
  // The bus-clock register and the two-register synchronizer that the output
  // side puts on crystal_flag.
  logic       loss_held = 1'b0;
  logic [1:0] mark_sync = '0;

  always @(posedge clk)
    loss_held <= crystal_flag;

  always @(posedge sclk)
    mark_sync <= {mark_sync[0], loss_held};

  // EVENT TIMES
  realtime select_rise = 0, select_fall = 0, reset_rise = 0, flag_fall = 0, mark_rise = 0;
  realtime locked_rise = 0;
  int      selects = 0;

  always @(posedge select_crystal) begin select_rise = $realtime; selects++; end
  always @(negedge select_crystal) select_fall = $realtime;
  always @(posedge link_pll_reset) reset_rise = $realtime;
  always @(negedge crystal_flag) flag_fall = $realtime;
  always @(posedge mark_sync[1]) mark_rise = $realtime;
  always @(posedge link_pll_locked) locked_rise = $realtime;

  // REGISTER ACCESS
  task automatic access(input bit flash_region, input bit write, input logic [15:0] offset,
                        input logic [31:0] data, output logic [31:0] read_data, output logic error);
    @(posedge clk);
    #1000;
    if (flash_region) begin
      flash_valid      = 1'b1;
      flash_write      = write;
      flash_address    = offset;
      flash_write_data = data;
      do @(posedge clk); while (!flash_ready);
      read_data = flash_read_data;
      error     = flash_error;
      #1000;
      flash_valid = 1'b0;
    end else begin
      sensor_valid      = 1'b1;
      sensor_write      = write;
      sensor_address    = offset;
      sensor_write_data = data;
      do @(posedge clk); while (!sensor_ready);
      read_data = sensor_read_data;
      error     = sensor_error;
      #1000;
      sensor_valid = 1'b0;
    end
  endtask

  task automatic write_reg(input bit flash_region, input logic [15:0] offset, input logic [31:0] data,
                           input logic expect_error = 1'b0);
    logic [31:0] read_data;
    logic        error;
    access(flash_region, 1'b1, offset, data, read_data, error);
    if (error !== expect_error)
      fail($sformatf("write of 0x%08x to %s 0x%03x answered error %b, expected %b", data,
                     flash_region ? "flash" : "sensor", offset, error, expect_error));
  endtask

  task automatic read_reg(input bit flash_region, input logic [15:0] offset, output logic [31:0] data,
                          input logic expect_error = 1'b0);
    logic error;
    access(flash_region, 1'b0, offset, '0, data, error);
    if (error !== expect_error)
      fail($sformatf("read of %s 0x%03x answered error %b, expected %b",
                     flash_region ? "flash" : "sensor", offset, error, expect_error));
  endtask

  task automatic wait_us(input real us);
    #(us * 1.0e6);
  endtask

  // BOUNDS OF THE CLOCK AND RESET PLAN, ns
  real bound_missing = 80.0;
  real bound_mark    = 110.0;
  real bound_lock    = 24.0;
  real bound_coarse  = 1048.0;
  real bound_fine    = 65_560.0;

  task automatic check_switch(input string cause, input realtime fault_time, input real bound_ns,
                              input logic [4:0] expect_cause);
    real delay_ns;
    real mark_ns;
    real drain_ns;
    if (!select_crystal) begin
      fail($sformatf("%s: no switch to the crystal", cause));
      return;
    end
    delay_ns = (select_rise - fault_time) / 1000.0;
    mark_ns  = (mark_rise - fault_time) / 1000.0;
    drain_ns = (reset_rise - select_rise) / 1000.0;
    $display("%s: switch %.1f ns after the fault (bound %.1f, last edge %.2f ns after a bus clock edge), mark at the output side %.1f ns, PLL reset %.1f ns after the switch",
             cause, delay_ns, bound_ns,
             (fault_time - 4000.0 - 8000.0 * $floor((fault_time - 4000.0) / 8000.0)) / 1000.0, mark_ns, drain_ns);
    if (delay_ns > bound_ns || delay_ns < 0.0)
      fail($sformatf("%s: switch time %.1f ns outside 0 to %.1f ns", cause, delay_ns, bound_ns));
    if (cause == "clock_stop" && (mark_ns > bound_mark || mark_ns < 0.0))
      fail($sformatf("%s: mark reached the output side %.1f ns after the last edge, bound %.1f", cause, mark_ns,
                     bound_mark));
    if (drain_ns < 1000.0 || drain_ns > 1000.0 + 16.0)
      fail($sformatf("%s: PLL reset %.1f ns after the switch, expected 1 us", cause, drain_ns));
    if ((u_dut.u_supervisor.switch_cause & expect_cause) == 5'b00000)
      fail($sformatf("%s: cause 0x%02x does not contain 0x%02x", cause, u_dut.u_supervisor.switch_cause,
                     expect_cause));
    if (!crystal_flag)
      fail($sformatf("%s: crystal_flag low after the switch", cause));
  endtask

  // Relock on the crystal: crystal_flag stays high as long as it is selected
  task automatic check_relock_on_crystal();
    wait_us(20.0);
    if (!link_pll_locked) fail("link PLLs did not relock on the crystal");
    if (!crystal_flag) fail("crystal_flag low in crystal mode");
    if (u_dut.u_supervisor.state_code != 3'd0) fail("supervisor not running after the relock");
  endtask

  // Start on the crystal, then take the bunch clock back through the
  // control register (automatic switch-over off), so that every
  // scenario begins on a steady bunch clock without the 10 ms wait.
  task automatic start_on_bunch();
    auto_switch = 1'b0;
    #100_000;
    rst_control = 1'b0;
    rst = 1'b0;
    wait (!select_crystal);
    wait (link_pll_locked);
    wait_us(2.0);
    auto_switch = 1'b1;
    wait (!crystal_flag);
    wait_us(5.0);
  endtask

  // CLOCK SCENARIOS
  task automatic run_clock_stop(input int phase);
    realtime fault;
    bunch_offset_ps = 0.0;
    start_on_bunch();
    // Each bunch period moves 0.95 ns against the bus clock, so five periods
    // per phase step spread the stops over the whole bus clock period. Odd
    // phases stop low, even ones high.
    repeat (1 + 5 * phase) @(posedge bunch);
    #1000;
    if (phase % 2 == 1) @(negedge bunch);
    #1000;
    bunch_mode = 1;
    fault = last_bunch_rise;
    wait_us(3.0);
    check_switch("clock_stop", fault, bound_missing, 5'b00001);
    check_relock_on_crystal();
    wait_us(50.0);
    if (!select_crystal) fail("bunch clock taken back while stopped");
  endtask

  task automatic run_clock_slow();
    realtime fault;
    start_on_bunch();
    @(posedge bunch);
    bunch_fixed_ps = 50_000.0;
    bunch_mode = 3;
    fault = $realtime;
    wait_us(3.0);
    check_switch("clock_slow", fault, bound_coarse, 5'b01111);
    check_relock_on_crystal();
  endtask

  task automatic run_clock_noise();
    realtime fault;
    start_on_bunch();
    @(posedge bunch);
    bunch_mode = 2;
    fault = $realtime;
    wait_us(3.0);
    check_switch("clock_noise", fault, bound_coarse, 5'b01111);
    check_relock_on_crystal();
  endtask

  task automatic run_clock_drift();
    realtime fault;
    start_on_bunch();
    @(posedge bunch);
    bunch_ppm = 20_000.0;
    fault = $realtime;
    wait_us(140.0);
    check_switch("clock_drift", fault, bound_fine, 5'b01000);
    check_relock_on_crystal();
  endtask

  task automatic run_pll_unlock();
    realtime fault;
    start_on_bunch();
    #3_333;
    lock_forced_low = 1'b1;
    fault = $realtime;
    #200_000;
    lock_forced_low = 1'b0;
    wait_us(3.0);
    check_switch("pll_unlock", fault, bound_lock, 5'b00010);
    check_relock_on_crystal();
  endtask

  // Return after 10 good windows of 2^17 bus cycles. The bunch clock stops
  // and comes back at +100 ppm, and must be taken back between 10 and 11
  // windows later.
  task automatic run_clock_return(input real ppm, input bit expect_return);
    realtime back;
    real     window_ns;
    real     after_ms;
    start_on_bunch();
    bunch_mode = 1;
    wait_us(100.0);
    if (!select_crystal) fail("no switch on the stop");
    bunch_ppm = ppm;
    bunch_mode = 0;
    back = $realtime;
    window_ns = 131_072.0 * 8.0;
    fork
      wait (!select_crystal);
      wait_us(12.0 * window_ns / 1000.0);
    join_any
    disable fork;
    #1000;
    if (!expect_return) begin
      if (!select_crystal)
        fail($sformatf("bunch clock at %.0f ppm taken back", ppm));
      else
        $display("clock_return: bunch clock at %.0f ppm not taken back in 12 windows (last count %0d)", ppm,
                 u_dut.u_supervisor.return_count);
      return;
    end
    if (select_crystal) begin
      fail($sformatf("bunch clock at %.0f ppm not taken back in 12 windows", ppm));
      return;
    end
    after_ms = (select_fall - back) / 1.0e9;
    $display("clock_return: bunch clock at %.0f ppm taken back %.3f ms after it returned (10 to 11 windows: %.3f to %.3f ms), count %0d",
             ppm, after_ms, 10.0 * window_ns / 1.0e6, 11.0 * window_ns / 1.0e6, u_dut.u_supervisor.return_count);
    if (after_ms < 10.0 * window_ns / 1.0e6 || after_ms > 11.0 * window_ns / 1.0e6)
      fail("return time outside 10 to 11 windows");
    if (reset_rise < select_fall || reset_rise - select_fall > 8_000.0)
      fail("no PLL reset at once with the return");
    wait (!link_pll_locked);
    wait (link_pll_locked);
    #1000;
    wait_us(2.0);
    if (crystal_flag) fail("crystal_flag still high 2 us after the relock on the bunch clock");
    $display("clock_return: crystal_flag fell %.1f ns after the steady lock (at least 26 crossings, 648.5 ns)",
             (flag_fall - locked_rise) / 1000.0);
    if ((flag_fall - locked_rise) / 1000.0 < 648.5)
      fail("crystal_flag fell less than 26 crossings after the relock");
  endtask

  task automatic run_clock_manual();
    start_on_bunch();
    if (switch_count != 8'd1) fail($sformatf("switch count %0d after start, expected 1", switch_count));
    force_crystal = 1'b1;
    wait_us(3.0);
    if (!select_crystal) fail("force crystal did not switch");
    if (u_dut.u_supervisor.switch_cause != 5'b10000) fail("cause of a forced switch is not the host");
    wait (link_pll_locked);
    wait_us(20.0);
    if (!select_crystal) fail("crystal left while forced");
    auto_switch = 1'b0;
    force_crystal = 1'b0;
    wait_us(1.0);
    if (select_crystal) fail("bunch clock not selected with automatic switch-over off");
    // Without automatic switch-over a stop must not switch
    wait (link_pll_locked);
    wait_us(2.0);
    bunch_mode = 1;
    wait_us(5.0);
    if (select_crystal) fail("switched on a stop with automatic switch-over off");
    if (switch_count != 8'd3) fail($sformatf("switch count %0d, expected 3", switch_count));
    $display("clock_manual: switch count %0d", switch_count);
  endtask

  // FREQUENCY METERS AND LOCK COUNTERS
  task automatic run_meter();
    logic [31:0] value;
    int          expected [7];
    int          tolerance [7];
    string       names [7];
    start_on_bunch();
    wait_us(2_100.0);
    names     = '{"clk_ref", "sclk_l", "sclk_r", "clk_proc", "clk_rx", "bunch", "crystal"};
    expected  = '{40080, 120250, 120250, 80167, 124969, 40080, 40081};
    tolerance = '{2, 9, 9, 9, 9, 2, 2};
    for (int channel = 0; channel < 7; channel++) begin
      read_reg(1'b0, 16'h010 + 16'(channel), value);
      $display("meter %-8s %0d kHz (expected %0d)", names[channel], value, expected[channel]);
      if (int'(value) < expected[channel] - tolerance[channel] || int'(value) > expected[channel] + tolerance[channel])
        fail($sformatf("meter %s reads %0d kHz, expected %0d", names[channel], value, expected[channel]));
    end
    read_reg(1'b0, 16'h017, value, 1'b1);
    auto_switch = 1'b0;
    for (int pulse = 0; pulse < 3; pulse++) begin
      lock_forced_low = 1'b1;
      #100_000;
      lock_forced_low = 1'b0;
      #1_000_000;
    end
    read_reg(1'b0, 16'h004, value);
    if (value != 32'd3) fail($sformatf("left lock losses %0d, expected 3", value));
    read_reg(1'b0, 16'h005, value);
    if (value != 32'd3) fail($sformatf("right lock losses %0d, expected 3", value));
    write_reg(1'b0, 16'h004, 32'd0);
    read_reg(1'b0, 16'h004, value);
    if (value != 32'd0) fail("lock loss count not cleared by a write");
    read_reg(1'b0, 16'h003, value);
    $display("meter: lock status 0x%x, LEDs %b, slot %0d", value, led, slot_id_sync);
    if (slot_id_sync != 5'd19) fail("slot number not passed on");
    if (led != {select_crystal, 1'b1, link_pll_locked, 1'b1}) fail("LEDs do not follow their sources");
  endtask

  // I2C AND MDIO
  task automatic i2c_command(input logic [6:0] device, input bit read, input bit two, input logic [7:0] register,
                             input logic expect_error = 1'b0);
    write_reg(1'b0, 16'h020, {8'h00, register, 6'h00, two, read, 1'b0, device}, expect_error);
  endtask

  task automatic i2c_wait(output logic [31:0] status);
    do read_reg(1'b0, 16'h022, status); while (status[0]);
  endtask

  task automatic run_i2c();
    logic [31:0] status;
    logic [31:0] value;
    rst_control = 1'b0;
    rst = 1'b0;
    wait_us(1.0);
    // 16-bit write, then reads of 16 and 8 bits
    write_reg(1'b0, 16'h021, 32'h0000_BEEF);
    i2c_command(7'h48, 1'b0, 1'b1, 8'h02);
    i2c_command(7'h48, 1'b0, 1'b1, 8'h02, 1'b1);
    write_reg(1'b0, 16'h021, 32'h0000_1234, 1'b1);
    i2c_wait(status);
    if (status[1]) fail("no acknowledge on a write to 0x48");
    if (u_sensor.registers[2] != 8'hBE || u_sensor.registers[3] != 8'hEF)
      fail($sformatf("sensor holds 0x%02x%02x, expected 0xBEEF", u_sensor.registers[2], u_sensor.registers[3]));
    i2c_command(7'h48, 1'b1, 1'b1, 8'h02);
    i2c_wait(status);
    read_reg(1'b0, 16'h021, value);
    $display("i2c: read 0x%04x from register 2 (two bytes)", value);
    if (value != 32'h0000_BEEF) fail($sformatf("i2c 16-bit read 0x%04x, expected 0xBEEF", value));
    i2c_command(7'h48, 1'b1, 1'b0, 8'h05);
    i2c_wait(status);
    read_reg(1'b0, 16'h021, value);
    if (value != 32'(8'(5 * 7 + 3))) fail($sformatf("i2c 8-bit read 0x%02x, expected 0x%02x", value, 8'(5 * 7 + 3)));
    // No device at 0x50
    i2c_command(7'h50, 1'b1, 1'b0, 8'h00);
    i2c_wait(status);
    if (!status[1]) fail("no acknowledge from 0x50 not reported");
    $display("i2c: SCL high at least %.2f us, low at least %.2f us (100 kHz needs 4.0 and 4.7)",
             u_sensor.shortest_high / 1.0e6, u_sensor.shortest_low / 1.0e6);
    if (u_sensor.shortest_high < 4_000_000 || u_sensor.shortest_low < 4_700_000)
      fail("SCL faster than 100 kHz");
  endtask

  // The master only ever pulls the lines low
  always @(posedge clk)
    if (u_dut.i2c_scl_low === 1'bx || u_dut.i2c_sda_low === 1'bx)
      fail("I2C output enable unknown");

  task automatic run_mdio();
    logic [31:0] status;
    rst_control = 1'b0;
    rst = 1'b1;
    #100_000;
    rst = 1'b0;
    wait_us(1.0);
    read_reg(1'b0, 16'h025, status);
    if (status[0]) fail("MDIO busy before any command");
    write_reg(1'b0, 16'h024, {16'hA5C3, 5'd0, 1'b0, 5'd4, 5'd1});
    write_reg(1'b0, 16'h024, {16'h0000, 5'd0, 1'b1, 5'd4, 5'd1}, 1'b1);
    do read_reg(1'b0, 16'h025, status); while (status[0]);
    if (u_phy.registers[4] != 16'hA5C3) fail($sformatf("PHY register 4 holds 0x%04x", u_phy.registers[4]));
    write_reg(1'b0, 16'h024, {16'h0000, 5'd0, 1'b1, 5'd4, 5'd1});
    do read_reg(1'b0, 16'h025, status); while (status[0]);
    if (status[31:16] != 16'hA5C3) fail($sformatf("MDIO read 0x%04x, expected 0xA5C3", status[31:16]));
    write_reg(1'b0, 16'h024, {16'h0000, 5'd0, 1'b1, 5'd3, 5'd1});
    do read_reg(1'b0, 16'h025, status); while (status[0]);
    $display("mdio: PHY identifier 2 reads 0x%04x, MDC period at least %.1f ns", status[31:16],
             u_phy.shortest_period / 1000.0);
    if (status[31:16] != 16'h1622) fail("MDIO read of register 3");
    if (u_phy.shortest_period < 400_000) fail("MDC faster than 2.5 MHz");
    if (u_phy.frames != 3) fail($sformatf("PHY saw %0d frames, expected 3", u_phy.frames));
  endtask

  // REGISTER MAP
  task automatic run_registers();
    logic [31:0] value;
    rst_control = 1'b0;
    rst = 1'b0;
    wait_us(1.0);
    read_reg(1'b0, 16'h008, value, 1'b1);
    read_reg(1'b0, 16'h020, value, 1'b1);
    write_reg(1'b0, 16'h010, 32'd1, 1'b1);
    write_reg(1'b0, 16'h000, 32'd1, 1'b1);
    read_reg(1'b0, 16'h007, value);
    if (value != 0) fail("soft-error register not zero");
    read_reg(1'b1, 16'h005, value);
    if (value != 32'h0000_4020) fail($sformatf("flash layout reads 0x%08x", value));
    read_reg(1'b1, 16'h001, value, 1'b1);
    read_reg(1'b1, 16'h004, value, 1'b1);
    read_reg(1'b1, 16'h006, value, 1'b1);
    read_reg(1'b1, 16'h140, value, 1'b1);
    write_reg(1'b1, 16'h002, 32'd0, 1'b1);
    write_reg(1'b1, 16'h001, 32'd7, 1'b1);
    write_reg(1'b1, 16'h001, 32'h100 | 32'd3, 1'b1);
    // An access right after a bus reset
    rst = 1'b1;
    #20_000;
    @(posedge clk);
    #1000;
    rst = 1'b0;
    read_reg(1'b1, 16'h005, value);
    if (value != 32'h0000_4020) fail("first access after a bus reset");
  endtask

  // FLASH UPDATE
  localparam int USER = 32'h20_0000;
  localparam int GOLDEN_BYTES = 2 * 1024 * 1024;

  logic [7:0] golden_copy [GOLDEN_BYTES];
  bit         bad_sweep = 1'b0;            // planted: a user sector is expected to be refused
  bit         bad_image = 1'b0;            // planted: one image byte changes in the flash

  function automatic logic [31:0] image_word(input int byte_address);
    return {8'(byte_address >> 16) ^ 8'h5A, 8'(byte_address >> 8), 8'(byte_address), 8'hC3 ^ 8'(byte_address >> 2)};
  endfunction

  task automatic flash_wait(output logic [31:0] status);
    do read_reg(1'b1, 16'h002, status); while (status[0]);
  endtask

  task automatic flash_erase(input int byte_address, input logic expect_error = 1'b0);
    logic [31:0] status;
    write_reg(1'b1, 16'h000, byte_address);
    write_reg(1'b1, 16'h001, 32'd1, expect_error);
    flash_wait(status);
    if (status[1] !== expect_error)
      fail($sformatf("erase at 0x%06x: refused bit %b", byte_address, status[1]));
  endtask

  task automatic flash_program(input int byte_address, input logic expect_error = 1'b0, input bit wait_done = 1'b1);
    logic [31:0] status;
    for (int word = 0; word < 64; word++)
      write_reg(1'b1, 16'h100 + 16'(word), image_word(byte_address + 4 * word));
    write_reg(1'b1, 16'h000, byte_address);
    write_reg(1'b1, 16'h001, 32'd2, expect_error);
    if (!wait_done) return;
    flash_wait(status);
    if (status[1] !== expect_error)
      fail($sformatf("program at 0x%06x: refused bit %b", byte_address, status[1]));
  endtask

  task automatic flash_verify(input int byte_address, output int bad_words, input bit wait_done = 1'b1);
    logic [31:0] status;
    logic [31:0] value;
    bad_words = 0;
    write_reg(1'b1, 16'h000, byte_address);
    write_reg(1'b1, 16'h001, 32'd3);
    if (!wait_done) return;
    flash_wait(status);
    for (int word = 0; word < 64; word++) begin
      read_reg(1'b1, 16'h100 + 16'(word), value);
      if (value != image_word(byte_address + 4 * word)) bad_words++;
    end
  endtask

  task automatic flash_erase_nowait(input int byte_address);
    write_reg(1'b1, 16'h000, byte_address);
    write_reg(1'b1, 16'h001, 32'd1);
  endtask

  task automatic bus_reset();
    rst = 1'b1;
    #200_000;
    @(posedge clk);
    #1000;
    rst = 1'b0;
  endtask

  task automatic check_golden(input string when);
    int changed;
    changed = 0;
    for (int index = 0; index < GOLDEN_BYTES; index++)
      if (u_flash.memory[index] != golden_copy[index]) changed++;
    if (changed != 0) fail($sformatf("%s: %0d golden bytes changed", when, changed));
    if (u_flash.golden_hits != 0) fail($sformatf("%s: golden sector written %0d times", when, u_flash.golden_hits));
  endtask

  // Reboot request, then the device configures again, which resets every
  // register of the unit. The flash must be idle and deselected while
  // reboot_n is low, because the configuration engine reads it then.
  task automatic reboot_and_reload(input string when);
    realtime request;
    realtime pull_start;
    real     pull_us;
    write_reg(1'b1, 16'h004, 32'h5245_424F);
    request = $realtime;
    wait (reboot_pull);
    pull_start = $realtime;
    $display("flash: reboot %s, reboot_n low %.1f us after the request", when, (pull_start - request) / 1.0e6);
    if (u_flash.busy) fail($sformatf("%s: reboot_n pulled while the flash is busy", when));
    if (!flash_cs_n) fail($sformatf("%s: reboot_n pulled while the flash is selected", when));
    wait (!reboot_pull);
    pull_us = ($realtime - pull_start) / 1.0e6;
    if (pull_us < 0.99 || pull_us > 1.01) fail($sformatf("%s: reboot pulse %.3f us", when, pull_us));
    rst_control = 1'b1;
    rst = 1'b1;
    wait_us(5.0);
    @(posedge clk);
    #1000;
    rst_control = 1'b0;
    rst = 1'b0;
    wait_us(1.0);
  endtask

  // One update of PAGES pages in two sectors with read-back. Steps 0 and 1
  // erase, steps 2 to 7 program a page, steps 8 to 13 read one back. The
  // update is cut by a bus reset at a given step and delay.
  localparam int PAGES = 6;
  localparam int STEPS = 2 + 2 * PAGES;
  int page_address [PAGES] = '{USER, USER + 32'h100, USER + 32'h200, USER + 32'h1_0000, USER + 32'h1_0100,
                               USER + 32'h1_FF00};

  task automatic flash_update(input int interrupt_at, input realtime delay_ps, output int bad_pages);
    int    bad;
    string what;
    bad_pages = 0;
    for (int step = 0; step < STEPS; step++) begin
      if (step == interrupt_at) begin
        fork
          begin
            if (step < 2) flash_erase_nowait(USER + step * 32'h1_0000);
            else if (step < 2 + PAGES) flash_program(page_address[step - 2], 1'b0, 1'b0);
            else flash_verify(page_address[step - 2 - PAGES], bad, 1'b0);
          end
          begin
            #(delay_ps);
          end
        join
        bus_reset();
        if (step < 2) what = "erase";
        else if (step < 2 + PAGES) what = "program";
        else what = "read-back";
        $display("flash: update cut in step %0d (%s) after %.1f us", step, what, delay_ps / 1.0e6);
        return;
      end
      if (step < 2) begin
        flash_erase(USER + step * 32'h1_0000);
      end else if (step < 2 + PAGES) begin
        flash_program(page_address[step - 2]);
      end else begin
        flash_verify(page_address[step - 2 - PAGES], bad);
        if (bad != 0) bad_pages++;
      end
    end
  endtask

  // An old golden image and an old user image
  task automatic flash_fill();
    for (int index = 0; index < GOLDEN_BYTES; index++) begin
      u_flash.memory[index] = 8'(index * 13 + (index >> 11));
      golden_copy[index]    = u_flash.memory[index];
    end
    for (int index = USER; index < USER + 32'h2_0000; index++)
      u_flash.memory[index] = 8'h00;
  endtask

  // Erase or program refused: error, refused bit, nothing sent to the flash
  task automatic flash_refused(input int byte_address, input int command);
    logic [31:0] status;
    int          erases;
    int          programs;
    erases   = u_flash.erases;
    programs = u_flash.programs;
    write_reg(1'b1, 16'h000, byte_address);
    write_reg(1'b1, 16'h001, 32'(command), 1'b1);
    read_reg(1'b1, 16'h002, status);
    if (status[1:0] !== 2'b10)
      fail($sformatf("command %0d at 0x%06x: status 0x%08x, expected refused and idle", command, byte_address, status));
    if (u_flash.erases != erases || u_flash.programs != programs)
      fail($sformatf("command %0d at 0x%06x reached the flash", command, byte_address));
  endtask

  task automatic run_flash(input bit plant_golden);
    logic [31:0] status;
    logic [31:0] value;
    int          bad;
    int          refused;
    flash_fill();
    if (plant_golden) u_flash.golden_end = USER + 32'h1_0000;
    rst_control = 1'b0;
    rst = 1'b0;
    wait_us(1.0);

    write_reg(1'b1, 16'h001, 32'd4);
    flash_wait(status);
    read_reg(1'b1, 16'h003, value);
    $display("flash: identification 0x%06x", value);
    if (value != 32'h00EF_4016) fail("flash identification");

    // INTERRUPTED UPDATES
    // In the first erase (command, busy), in the second erase, in a page
    // program (data phase, busy time), between pages while the host fills
    // the page buffer, and in the read-back (command, data phase). Each is
    // followed by a reboot request and a new configuration.
    flash_update(0, 5_000_000, bad);
    reboot_and_reload("erase command");
    flash_update(0, 100_000_000, bad);
    reboot_and_reload("first erase busy");
    flash_update(1, 150_000_000, bad);
    reboot_and_reload("second erase busy");
    flash_update(3, 30_000_000, bad);
    reboot_and_reload("page program data");
    flash_update(4, 155_000_000, bad);
    reboot_and_reload("page program busy");
    flash_update(5, 300_000, bad);
    reboot_and_reload("between pages");
    flash_update(9, 20_000_000, bad);
    reboot_and_reload("read-back data");
    flash_update(12, 1_000_000, bad);
    reboot_and_reload("read-back command");
    check_golden("after the interrupted updates");

    flash_update(99, 0, bad);
    $display("flash: complete update, %0d of %0d pages read back wrong", bad, PAGES);
    if (bad != 0) fail($sformatf("%0d pages differ after the update", bad));

    // GOLDEN SLOT
    // Every sector outside the user slot, at its first and last byte and
    // page, is refused for erase and program.
    refused = 0;
    for (int sector = 0; sector < 256; sector++)
      if (sector < USER >> 16 || sector >= (USER >> 16) + 32 || (bad_sweep && sector == USER >> 16)) begin
        flash_refused(sector << 16, 1);
        flash_refused((sector << 16) | 32'hFFFF, 1);
        flash_refused(sector << 16, 2);
        flash_refused((sector << 16) | 32'hFF00, 2);
        refused += 4;
      end
    $display("flash: %0d erase and program commands outside the user slot refused", refused);

    // A refused program, then one in the slot, which clears the refused bit
    flash_program(32'h1F_FF00, 1'b1);
    flash_program(32'h3F_FF00);
    flash_verify(32'h3F_FF00, bad);
    if (bad != 0) fail("last page of the user slot");

    // While an erase runs, nothing can change its address or start another
    flash_erase_nowait(USER + 32'h3_0000);
    write_reg(1'b1, 16'h000, 32'h00_0000, 1'b1);
    write_reg(1'b1, 16'h001, 32'd1, 1'b1);
    write_reg(1'b1, 16'h001, 32'd2, 1'b1);
    write_reg(1'b1, 16'h100, 32'h0000_0000, 1'b1);
    flash_wait(status);
    read_reg(1'b1, 16'h000, value);
    if (value != USER + 32'h3_0000) fail($sformatf("address changed to 0x%06x during an erase", value));

    // Command words with other bits set, and unknown commands
    write_reg(1'b1, 16'h000, USER);
    write_reg(1'b1, 16'h001, 32'h0000_0101, 1'b1);
    write_reg(1'b1, 16'h001, 32'h8000_0002, 1'b1);
    write_reg(1'b1, 16'h001, 32'd5, 1'b1);
    write_reg(1'b1, 16'h001, 32'd7, 1'b1);

    // A command in the first cycle after a bus reset that cut an erase
    flash_erase_nowait(USER + 32'h4_0000);
    #(20_000_000);
    rst = 1'b1;
    #200_000;
    @(posedge clk);
    #1000;
    rst = 1'b0;
    flash_refused(32'h00_0000, 1);
    flash_wait(status);
    check_golden("after the refused commands");

    // REBOOT
    // Wrong key, while a command runs, then with the key
    write_reg(1'b1, 16'h004, 32'h1234_5678, 1'b1);
    flash_erase_nowait(USER + 32'h3_0000);
    write_reg(1'b1, 16'h004, 32'h5245_424F, 1'b1);
    if (reboot_pull) fail("reboot while a command runs");
    flash_wait(status);
    reboot_and_reload("idle");

    // A reboot right after a bus reset cut an erase waits for the flash
    flash_erase_nowait(USER + 32'h5_0000);
    #(20_000_000);
    bus_reset();
    reboot_and_reload("erase still running in the flash");

    check_golden("at the end");
    $display("flash: %0d erases, %0d page programs, %0d commands ignored by the flash, golden image unchanged",
             u_flash.erases, u_flash.programs, u_flash.ignored);
  endtask

  // REFUSED BIT
  // An erase or program refused outside the user slot, then a page read or
  // an identification read, which must run and leave the refused bit set.
  task automatic refused_then_read(input int byte_address, input int refused_command, input int read_command);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] expected;
    int          done_before;
    int          bad_words;
    flash_refused(byte_address, refused_command);
    read_reg(1'b1, 16'h002, status);
    done_before = int'(status[31:16]);
    write_reg(1'b1, 16'h001, 32'(read_command));
    flash_wait(status);
    if (int'(status[31:16]) != done_before + 1)
      fail($sformatf("command %0d after a refused command %0d: commands done %0d, expected %0d", read_command,
                     refused_command, status[31:16], done_before + 1));
    if (status[1] !== 1'b1)
      fail($sformatf("command %0d after a refused command %0d at 0x%06x: FLASH_STATUS 0x%08x, refused bit clear",
                     read_command, refused_command, byte_address, status));
    if (read_command == 4) begin
      read_reg(1'b1, 16'h003, value);
      if (value != 32'h00EF_4016) fail($sformatf("identification 0x%06x after a refused command", value));
    end else begin
      bad_words = 0;
      for (int word = 0; word < 64; word++) begin
        expected = {golden_copy[byte_address + 4 * word], golden_copy[byte_address + 4 * word + 1],
                    golden_copy[byte_address + 4 * word + 2], golden_copy[byte_address + 4 * word + 3]};
        read_reg(1'b1, 16'h100 + 16'(word), value);
        if (value != expected) bad_words++;
      end
      if (bad_words != 0)
        fail($sformatf("page read at 0x%06x after a refused command: %0d words differ", byte_address, bad_words));
    end
    read_reg(1'b1, 16'h002, status);
    if (status[1] !== 1'b1)
      fail($sformatf("refused bit clear after reading back command %0d", read_command));
    $display("flash: command %0d refused at 0x%06x, then command %0d ran, FLASH_STATUS 0x%08x", refused_command,
             byte_address, read_command, status);
  endtask

  task automatic run_flash_refused();
    flash_fill();
    rst_control = 1'b0;
    rst = 1'b0;
    wait_us(1.0);

    refused_then_read(32'h01_0000, 1, 3);
    refused_then_read(32'h01_0000, 1, 4);
    refused_then_read(32'h01_0000, 2, 3);
    refused_then_read(32'h01_0000, 2, 4);

    // only an accepted erase or program clears it
    flash_refused(32'h01_0000, 1);
    flash_erase(USER);
    flash_refused(32'h01_0000, 1);
    flash_program(USER);
    $display("flash: refused bit cleared by the next accepted erase and program");
    check_golden("after the refused commands");
  endtask

  // WHOLE IMAGE
  // A small image, by default over a sector boundary and ending in a
  // partial page, is erased, programmed and read back through the register
  // interface. Bytes of the erased sectors above the image must read 0xFF.
  int image_bytes = 70_000;

  function automatic logic [7:0] image_byte(input int index);
    return index < image_bytes ? 8'(index * 7 + (index >> 9)) ^ 8'hA5 : 8'hFF;
  endfunction

  task automatic run_flash_image();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] expected;
    int          pages;
    int          sectors;
    int          bad_words;
    int          blank_errors;
    flash_fill();
    rst_control = 1'b0;
    rst = 1'b0;
    wait_us(1.0);

    pages   = (image_bytes + 255) / 256;
    sectors = (image_bytes + 65535) / 65536;
    for (int sector = 0; sector < sectors; sector++)
      flash_erase(USER + sector * 65536);

    for (int page = 0; page < pages; page++) begin
      for (int word = 0; word < 64; word++)
        write_reg(1'b1, 16'h100 + 16'(word), {image_byte(256 * page + 4 * word), image_byte(256 * page + 4 * word + 1),
                                               image_byte(256 * page + 4 * word + 2),
                                               image_byte(256 * page + 4 * word + 3)});
      write_reg(1'b1, 16'h000, USER + 256 * page);
      write_reg(1'b1, 16'h001, 32'd2);
      flash_wait(status);
      if (status[1]) fail($sformatf("image page %0d refused", page));
    end
    if (bad_image) u_flash.memory[USER + image_bytes / 2] = ~u_flash.memory[USER + image_bytes / 2];

    bad_words = 0;
    for (int page = 0; page < pages; page++) begin
      write_reg(1'b1, 16'h000, USER + 256 * page);
      write_reg(1'b1, 16'h001, 32'd3);
      flash_wait(status);
      for (int word = 0; word < 64; word++) begin
        expected = {image_byte(256 * page + 4 * word), image_byte(256 * page + 4 * word + 1),
                    image_byte(256 * page + 4 * word + 2), image_byte(256 * page + 4 * word + 3)};
        read_reg(1'b1, 16'h100 + 16'(word), value);
        if (value != expected) begin
          if (bad_words < 5)
            fail($sformatf("image byte 0x%06x reads 0x%08x, expected 0x%08x", USER + 256 * page + 4 * word,
                           value, expected));
          bad_words++;
        end
      end
    end

    blank_errors = 0;
    for (int index = USER + 256 * pages; index < USER + sectors * 65536; index++)
      if (u_flash.memory[index] != 8'hFF) blank_errors++;
    if (blank_errors != 0) fail($sformatf("%0d bytes above the image are not erased", blank_errors));

    $display("flash: image of %0d bytes in %0d pages and %0d sectors, %0d words read back wrong, %0d erases, %0d page programs",
             image_bytes, pages, sectors, bad_words, u_flash.erases, u_flash.programs);
    if (bad_words != 0) fail($sformatf("%0d image words read back wrong", bad_words));
    check_golden("after the image");
    reboot_and_reload("after the image");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "clock_stop_0";
    if ($test$plusargs("bad_bound")) bound_missing = 40.0;
    if ($test$plusargs("bad_sensor")) u_sensor.corrupt = 1'b1;
    if ($test$plusargs("bad_sweep")) bad_sweep = 1'b1;
    if ($test$plusargs("bad_image")) bad_image = 1'b1;
    void'($value$plusargs("image_bytes=%d", image_bytes));
    $display("scenario %s", scenario);

    case (scenario)
      "clock_stop_0": run_clock_stop(0);
      "clock_stop_1": run_clock_stop(1);
      "clock_stop_2": run_clock_stop(2);
      "clock_stop_3": run_clock_stop(3);
      "clock_stop_4": run_clock_stop(4);
      "clock_stop_5": run_clock_stop(5);
      "clock_stop_6": run_clock_stop(6);
      "clock_stop_7": run_clock_stop(7);
      "clock_slow":   run_clock_slow();
      "clock_noise":  run_clock_noise();
      "clock_drift":  run_clock_drift();
      "pll_unlock":   run_pll_unlock();
      "clock_return": run_clock_return(100.0, 1'b1);
      "clock_return_off": run_clock_return(300.0, 1'b0);
      "clock_manual": run_clock_manual();
      "meter":        run_meter();
      "i2c":          run_i2c();
      "mdio":         run_mdio();
      "registers":    run_registers();
      "flash":        run_flash(1'b0);
      "flash_planted": run_flash(1'b1);
      "flash_refused": run_flash_refused();
      "flash_image":  run_flash_image();
      default: fail($sformatf("unknown scenario %s", scenario));
    endcase

    if (errors != 0) begin
      $display("FAIL %s: %0d errors", scenario, errors);
      $fatal(1, "%0d errors", errors);
    end
    $display("PASS %s", scenario);
    $finish;
  end

  // The whole-image run takes about 100 ms of flash time
  initial begin
    string name;
    if ($value$plusargs("scenario=%s", name) && name == "flash_image")
      #300_000_000_000;
    else
      #30_000_000_000;
    $display("ERROR time-out");
    $fatal(1, "time-out in %s", scenario);
  end

endmodule
