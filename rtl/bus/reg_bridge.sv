// Register bus bridge from the bus clock into the clock of one domain.
module reg_bridge #(
  parameter int SETTLE = 6,       // domain cycles of steady acknowledge before an access is taken
  parameter int DROP_WAIT = 16    // bus cycles an access waits for a domain in reset
) (
  input  logic        clk_bus,
  input  logic        rst_bus,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [31:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic        bus_ready,
  output logic        bus_error,
  output logic [31:0] bus_read_data,

  input  logic        clk_domain,
  input  logic        rst_domain,
  output logic        domain_valid,
  output logic        domain_write,
  output logic [31:0] domain_address,
  output logic [31:0] domain_write_data,
  input  logic        domain_ready,
  input  logic        domain_error,
  input  logic [31:0] domain_read_data
);

  // CROSSING REGISTERS
  // held_* are written one bus cycle before request toggles and stay still
  // until the bus half leaves WAIT. response_* are written one domain cycle
  // before acknowledge toggles and stay still until the next access is taken.
  // Each side copies the other's registers straight into registers of its
  // own clock, and only after the toggle has passed a two-register
  // synchronizer. The routed delay of these nets is held below one bus cycle
  // (8 ns) by the crossing-net check, because the timer does not check them.
  logic        held_write;
  logic [31:0] held_address;
  logic [31:0] held_data;
  logic        request;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;
  logic        domain_open;      // domain half out of reset and settled

  // HALF RESETS
  // The domain half is reset by either reset, so both halves restart together.
  // The bus reset, a register of clk_bus, crosses alone into a synchronizer of
  // the domain clock, and only registers of the domain clock are joined.
  logic rst_bus_half;               // bus reset on the domain clock
  logic rst_half;

  reset_sync u_bus_reset (
    .clk       (clk_domain),
    .rst_async (rst_bus),
    .rst       (rst_bus_half)
  );

  reset_sync u_half_reset (
    .clk       (clk_domain),
    .rst_async (rst_domain || rst_bus_half),
    .rst       (rst_half)
  );

  // BUS HALF
  typedef enum logic [1:0] {BUS_IDLE, BUS_LOAD, BUS_WAIT} bus_state_t;

  bus_state_t  bus_state;
  logic [1:0]  acknowledge_sync;
  logic [1:0]  open_sync;
  logic        abandoned;        // the master dropped bus_valid after its time-out
  logic [4:0]  drop_count;
  logic        answer;
  logic        refused;          // error answer of the bus half itself
  logic        replied;          // answer taken from the response copy
  logic        reply_error;
  logic [31:0] reply_data;

  always_ff @(posedge clk_bus or posedge rst_bus)
    if (rst_bus) begin
      acknowledge_sync <= 2'b00;
      open_sync        <= 2'b00;
    end else begin
      acknowledge_sync <= {acknowledge_sync[0], acknowledge};
      open_sync        <= {open_sync[0], domain_open};
    end

  assign answer = bus_valid && !abandoned;

  always_ff @(posedge clk_bus or posedge rst_bus)
    if (rst_bus) begin
      bus_state     <= BUS_IDLE;
      request       <= 1'b0;
      abandoned     <= 1'b0;
      drop_count    <= '0;
      held_write    <= 1'b0;
      held_address  <= '0;
      held_data     <= '0;
      bus_ready     <= 1'b0;
      refused       <= 1'b0;
      replied       <= 1'b0;
    end else begin
      bus_ready <= 1'b0;
      refused   <= 1'b0;
      replied   <= 1'b0;

      case (bus_state)
        BUS_IDLE:
          if (bus_valid && !bus_ready) begin
            if (!open_sync[1]) begin
              bus_ready <= 1'b1;
              refused   <= 1'b1;
            end else begin
              held_write   <= bus_write;
              held_address <= bus_address;
              held_data    <= bus_write_data;
              bus_state    <= BUS_LOAD;
            end
          end

        BUS_LOAD: begin
          request    <= ~request;
          abandoned  <= !bus_valid;
          drop_count <= '0;
          bus_state  <= BUS_WAIT;
        end

        default: begin
          if (!bus_valid)
            abandoned <= 1'b1;

          // An access that a domain reset catches is answered from the
          // response the domain half leaves, which says error unless the
          // access was carried out before the reset. Only a domain whose
          // clock has stopped leaves no response, and the access is then
          // dropped with an error.
          if (acknowledge_sync[1] == request) begin
            bus_state <= BUS_IDLE;
            bus_ready <= answer;
            replied   <= answer;
          end else if (!open_sync[1]) begin
            drop_count <= drop_count + 5'd1;
            if (drop_count == 5'(DROP_WAIT - 1)) begin
              bus_state <= BUS_IDLE;
              bus_ready <= answer;
              refused   <= answer;
            end
          end
        end
      endcase
    end

  // RESPONSE COPY
  // The response is copied unchanged and judged after the copy, so that no
  // logic sits between the domain's registers and the first register of the
  // bus clock. The copy needs no reset because replied qualifies it.
  always_ff @(posedge clk_bus)
    if (bus_state == BUS_WAIT && acknowledge_sync[1] == request) begin
      reply_error <= response_error;
      reply_data  <= response_data;
    end

  assign bus_error     = refused || (replied && reply_error);
  assign bus_read_data = (replied && !reply_error) ? reply_data : '0;

  // DOMAIN HALF
  typedef enum logic [1:0] {DOMAIN_IDLE, DOMAIN_ACCESS, DOMAIN_ANSWER} domain_state_t;

  domain_state_t domain_state;
  logic [1:0]    request_sync;
  logic [3:0]    settle_count;
  logic          request_seen;

  always_ff @(posedge clk_domain)
    request_sync <= {request_sync[0], request};

  assign request_seen = request_sync[1];

  // ACKNOWLEDGE
  // While the half is in reset or settling, acknowledge follows request, so
  // an access held across a reset is never carried out. Unless the access
  // had already been answered by the domain, an error response is written
  // one cycle before acknowledge moves, as for a real answer.
  logic response_fresh;    // response belongs to the access in flight

  // rst_half is also a synchronous input here, because acknowledge must keep
  // following request while the half is held in reset.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_domain)
    if (rst_half || !domain_open) begin
      response_fresh <= 1'b0;
      if (request_seen != acknowledge) begin
        if (response_fresh || response_error)
          acknowledge <= request_seen;
        else
          response_error <= 1'b1;
      end
    end else begin
      if (domain_state == DOMAIN_ACCESS && domain_ready) begin
        response_error <= domain_error;
        response_data  <= domain_read_data;
        response_fresh <= 1'b1;
      end
      if (domain_state == DOMAIN_ANSWER) begin
        acknowledge    <= ~acknowledge;
        response_fresh <= 1'b0;
      end
    end
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk_domain or posedge rst_half)
    if (rst_half) begin
      domain_open       <= 1'b0;
      settle_count      <= '0;
      domain_state      <= DOMAIN_IDLE;
      domain_valid      <= 1'b0;
      domain_write      <= 1'b0;
      domain_address    <= '0;
      domain_write_data <= '0;
    end else if (!domain_open) begin
      if (request_seen != acknowledge)
        settle_count <= '0;
      else if (settle_count == 4'(SETTLE - 1))
        domain_open <= 1'b1;
      else
        settle_count <= settle_count + 4'd1;
    end else begin
      case (domain_state)
        DOMAIN_IDLE:
          if (request_seen != acknowledge) begin
            domain_valid      <= 1'b1;
            domain_write      <= held_write;
            domain_address    <= held_address;
            domain_write_data <= held_data;
            domain_state      <= DOMAIN_ACCESS;
          end

        DOMAIN_ACCESS:
          if (domain_ready) begin
            domain_valid <= 1'b0;
            domain_state <= DOMAIN_ANSWER;
          end

        default:
          domain_state <= DOMAIN_IDLE;
      endcase
    end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  // HELD DATA RULE
  // Each side samples the other's registers only when they have not changed
  // for two edges of its own clock, which is what the 8 ns routing limit
  // guarantees in hardware.
  logic [64:0] held_past [2];
  logic [32:0] response_past [2];

  always_ff @(posedge clk_domain) begin
    held_past[0] <= {held_write, held_address, held_data};
    held_past[1] <= held_past[0];
    if (!rst_half && domain_open && domain_state == DOMAIN_IDLE && request_seen != acknowledge)
      assert (held_past[0] == {held_write, held_address, held_data}
              && held_past[1] == held_past[0])
        else $error("reg_bridge: held access sampled while it changed");
  end

  always_ff @(posedge clk_bus) begin
    response_past[0] <= {response_error, response_data};
    response_past[1] <= response_past[0];
    if (!rst_bus && bus_state == BUS_WAIT && acknowledge_sync[1] == request)
      assert (response_past[0] == {response_error, response_data}
              && response_past[1] == response_past[0])
        else $error("reg_bridge: response sampled while it changed");
  end

  // The previous cycle is kept in registers, because Icarus has no $past.
  logic        bus_busy_last;
  logic [64:0] held_last;

  always_ff @(posedge clk_bus) begin
    bus_busy_last <= bus_state != BUS_IDLE;
    held_last     <= {held_write, held_address, held_data};
    if (!rst_bus && bus_state != BUS_IDLE && bus_busy_last)
      assert ({held_write, held_address, held_data} == held_last)
        else $error("reg_bridge: held access changed during an access");
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
