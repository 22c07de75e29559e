// Transmit arbiter and frame builder: ARP and echo replies, then control, then readout.
module eth_tx (
  input  logic        clk,                 // clk_bus
  input  logic        rst,                 // rst_bus
  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,

  // own replies
  input  logic        arp_pending,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic        arp_taken,
  input  logic        echo_pending,
  input  logic [47:0] echo_mac,
  input  logic [31:0] echo_ip,
  input  logic [10:0] echo_length,
  input  logic [15:0] echo_checksum,
  output logic        echo_taken,
  output logic        echo_sending,
  output logic        echo_read,
  output logic [10:0] echo_read_address,
  input  logic [7:0]  echo_read_data,

  // control client
  input  logic        ctl_tx_request,
  input  logic [47:0] ctl_tx_dest_mac,
  input  logic [31:0] ctl_tx_dest_ip,
  input  logic [15:0] ctl_tx_dest_port,
  input  logic [15:0] ctl_tx_source_port,
  input  logic [15:0] ctl_tx_length,
  input  logic [15:0] ctl_tx_checksum,
  input  logic        ctl_tx_no_checksum,
  output logic        ctl_tx_read,
  input  logic [7:0]  ctl_tx_data,
  output logic        ctl_tx_done,

  // readout client
  input  logic        ro_tx_request,
  input  logic [47:0] ro_tx_dest_mac,
  input  logic [31:0] ro_tx_dest_ip,
  input  logic [15:0] ro_tx_dest_port,
  input  logic [15:0] ro_tx_source_port,
  input  logic [15:0] ro_tx_length,
  input  logic [15:0] ro_tx_checksum,
  input  logic        ro_tx_no_checksum,
  output logic        ro_tx_read,
  input  logic [7:0]  ro_tx_data,
  output logic        ro_tx_done,

  // to the RGMII output cells
  output logic        tx_enable,
  output logic [7:0]  tx_byte,
  output logic        frame_sent
);

  typedef enum logic [2:0] {IDLE, PREAMBLE, HEADER, PAYLOAD, PAD, FCS, GAP} state_t;
  typedef enum logic [1:0] {KIND_ARP, KIND_ECHO, KIND_CTL, KIND_RO} kind_t;

  // FRAME FIELDS, TAKEN AT SELECTION
  state_t      state;
  kind_t       kind;
  logic [10:0] count;
  logic [47:0] own_mac, dest_mac;
  logic [31:0] own_ip, dest_ip;
  logic [15:0] dest_port, source_port;
  logic [10:0] payload_length;
  logic [5:0]  header_length;
  logic [5:0]  pad_length;
  logic [15:0] ip_total, udp_length, client_checksum, icmp_checksum;
  logic        no_checksum;
  logic [7:0]  protocol;
  logic [15:0] identification;
  logic        is_arp, is_echo;              // kind, decoded at selection

  // HEADER CHECKSUMS
  // One accumulator takes the IPv4 header words in steps 0 to 6 and the UDP
  // words in steps 7 to 15, one word per cycle from the start of the
  // preamble. The result depends only on the integer sum of the words, so
  // the constant IPv4 words are added as one (0x4500 + 0x4000 + 0x4000) and
  // the UDP length, which the pseudo-header and the UDP header both carry,
  // as one word of twice its value. The addresses come first in both sums,
  // at the same low step bits, and three registered picks on those bits are
  // joined at the input register of the accumulator. The IPv4 sum is final
  // only in cycle 12, and the UDP sum from cycle 21, long before their
  // header bytes at 32 and 48 cycles.
  logic [4:0]  sum_step;
  logic [15:0] address_word, ip_word, udp_word, sum_word;
  logic [2:0]  word_select;
  logic        sum_clear, sum_enable, take_ip, take_udp;
  logic [15:0] sum;
  logic [15:0] ip_checksum, udp_checksum;

  always_ff @(posedge clk) begin
    sum_clear   <= sum_step == 5'd0 || sum_step == 5'd7;
    sum_enable  <= !sum_step[4];
    take_ip     <= sum_step == 5'd11;
    take_udp    <= sum_step == 5'd20;
    word_select <= sum_step[4:2];

    case (sum_step[1:0])
      2'd0: begin
        address_word <= own_ip[31:16];
        ip_word      <= {8'hC5, protocol};
        udp_word     <= {udp_length[14:0], 1'b0};
      end
      2'd1: begin
        address_word <= own_ip[15:0];
        ip_word      <= ip_total;
        udp_word     <= 16'h0011;
      end
      2'd2: begin
        address_word <= dest_ip[31:16];
        ip_word      <= identification;
        udp_word     <= source_port;
      end
      default: begin
        address_word <= dest_ip[15:0];
        ip_word      <= client_checksum;
        udp_word     <= dest_port;
      end
    endcase
  end

  // word of the step
  always_comb
    case (word_select)
      3'b000, 3'b010: sum_word = address_word;
      3'b001:         sum_word = ip_word;
      3'b011:         sum_word = udp_word;
      default:        sum_word = 16'h0000;
    endcase

  eth_sum u_sum (
    .clk    (clk),
    .clear  (sum_clear),
    .enable (sum_enable),
    .value  (sum_word),
    .sum    (sum)
  );

  // A computed UDP checksum of zero is sent as 0xFFFF, because zero means none.
  always_ff @(posedge clk) begin
    if (take_ip)
      ip_checksum <= ~sum;
    if (take_udp)
      udp_checksum <= no_checksum ? 16'h0000 : (sum == 16'hFFFF ? 16'hFFFF : ~sum);
  end

  // SELECTION AND FRAME SEQUENCE
  // Each state runs for its length, counted down in remaining. The loads are
  // registered during the preamble to keep subtractions off the state path.
  logic [10:0] selected_length;
  logic [10:0] remaining;
  logic [10:0] header_last, payload_last, pad_last;
  logic        has_payload, has_pad;
  logic        last_in_state;

  assign last_in_state   = remaining == '0;
  assign selected_length = 11'(ctl_tx_request ? ctl_tx_length : ro_tx_length);

  // The transmitter leaves reset through a full gap, because a reset can cut
  // a frame and the PHY must still see the gap after it.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= GAP;
      kind            <= KIND_ARP;
      is_arp          <= 1'b1;
      is_echo         <= 1'b0;
      count           <= '0;
      remaining       <= 11'd10;
      sum_step        <= 5'd31;
      own_mac         <= '0;
      own_ip          <= '0;
      dest_mac        <= '0;
      dest_ip         <= '0;
      dest_port       <= '0;
      source_port     <= '0;
      payload_length  <= '0;
      header_length   <= '0;
      pad_length      <= '0;
      header_last     <= '0;
      payload_last    <= '0;
      pad_last        <= '0;
      has_payload     <= 1'b0;
      has_pad         <= 1'b0;
      ip_total        <= '0;
      udp_length      <= '0;
      client_checksum <= '0;
      icmp_checksum   <= '0;
      no_checksum     <= 1'b0;
      protocol        <= '0;
      identification  <= '0;
      arp_taken       <= 1'b0;
      echo_taken      <= 1'b0;
      echo_sending    <= 1'b0;
      frame_sent      <= 1'b0;
    end else begin
      arp_taken  <= 1'b0;
      echo_taken <= 1'b0;
      frame_sent <= 1'b0;
      if (sum_step != 5'd31)
        sum_step <= sum_step + 1'b1;

      count     <= last_in_state ? '0 : count + 1'b1;
      remaining <= remaining - 1'b1;

      case (state)
        IDLE: begin
          remaining <= '0;
          if (arp_pending || echo_pending || ctl_tx_request || ro_tx_request) begin
            state     <= PREAMBLE;
            remaining <= 11'd7;
            sum_step  <= 5'd0;
            own_mac   <= mac_address;
            own_ip    <= ip_address;
            if (arp_pending) begin
              kind           <= KIND_ARP;
              is_arp         <= 1'b1;
              is_echo        <= 1'b0;
              arp_taken      <= 1'b1;
              dest_mac       <= arp_mac;
              dest_ip        <= arp_ip;
              header_length  <= 6'd42;
              payload_length <= '0;
            end else if (echo_pending) begin
              kind           <= KIND_ECHO;
              is_arp         <= 1'b0;
              is_echo        <= 1'b1;
              echo_taken     <= 1'b1;
              echo_sending   <= 1'b1;
              dest_mac       <= echo_mac;
              dest_ip        <= echo_ip;
              header_length  <= 6'd38;
              payload_length <= echo_length - 11'd4;
              ip_total       <= 16'(echo_length) + 16'd20;
              icmp_checksum  <= echo_checksum;
              protocol       <= 8'd1;
            end else begin
              kind            <= kind_t'(ctl_tx_request ? KIND_CTL : KIND_RO);
              is_arp          <= 1'b0;
              is_echo         <= 1'b0;
              dest_mac        <= ctl_tx_request ? ctl_tx_dest_mac : ro_tx_dest_mac;
              dest_ip         <= ctl_tx_request ? ctl_tx_dest_ip : ro_tx_dest_ip;
              dest_port       <= ctl_tx_request ? ctl_tx_dest_port : ro_tx_dest_port;
              source_port     <= ctl_tx_request ? ctl_tx_source_port : ro_tx_source_port;
              client_checksum <= ctl_tx_request ? ctl_tx_checksum : ro_tx_checksum;
              no_checksum     <= ctl_tx_request ? ctl_tx_no_checksum : ro_tx_no_checksum;
              header_length   <= 6'd42;
              payload_length  <= selected_length;
              ip_total        <= 16'(selected_length) + 16'd28;
              udp_length      <= 16'(selected_length) + 16'd8;
              protocol        <= 8'd17;
            end
          end
        end

        PREAMBLE: begin
          pad_length   <= 11'(header_length) + payload_length < 11'd60
                          ? 6'(11'd60 - 11'(header_length) - payload_length) : 6'd0;
          header_last  <= 11'(header_length) - 11'd1;
          payload_last <= payload_length - 11'd1;
          pad_last     <= 11'(pad_length) - 11'd1;
          has_payload  <= payload_length != '0;
          has_pad      <= pad_length != '0;
          if (last_in_state) begin
            state     <= HEADER;
            remaining <= header_last;
          end
        end

        HEADER:
          if (last_in_state) begin
            state     <= state_t'(has_payload ? PAYLOAD : has_pad ? PAD : FCS);
            remaining <= has_payload ? payload_last : has_pad ? pad_last : 11'd3;
          end

        PAYLOAD:
          if (last_in_state) begin
            state        <= state_t'(has_pad ? PAD : FCS);
            remaining    <= has_pad ? pad_last : 11'd3;
            echo_sending <= 1'b0;
          end

        PAD:
          if (last_in_state) begin
            state     <= FCS;
            remaining <= 11'd3;
          end

        FCS:
          if (last_in_state) begin
            state      <= GAP;
            remaining  <= 11'd10;
            frame_sent <= 1'b1;
            if (kind != KIND_ARP)
              identification <= identification + 1'b1;
          end

        default:
          if (last_in_state)
            state <= IDLE;
      endcase
    end

  // PAYLOAD READS
  // The clients answer one cycle after their read strobe. The echo buffer is
  // read one cycle earlier, because its data passes the block RAM's output
  // register to keep the array's output delay apart from the byte select.
  assign ctl_tx_read       = state == PAYLOAD && kind == KIND_CTL;
  assign ro_tx_read        = state == PAYLOAD && kind == KIND_RO;
  assign echo_read         = kind == KIND_ECHO && ((state == HEADER && last_in_state)
                             || (state == PAYLOAD && !last_in_state));
  assign echo_read_address = state == HEADER ? 11'd4 : count + 11'd5;

  // BYTE PIPELINE
  // The slot stage takes the byte of each header field that belongs to the
  // position in count, a one-hot select of the field that the position
  // holds, and the constant byte of the position or of the preamble. The
  // byte stage ORs them together or takes the payload byte that answers the
  // read, and the output stage adds the CRC and the FCS.
  logic            slot_enable, slot_payload, slot_last_payload, slot_crc, slot_fcs;
  logic            slot_preamble;
  logic [5:0]      position;
  logic [2:0]      own_mac_index, own_ip_index, dest_ip_index;
  logic [15:0]     word;
  logic [4:0]      field, slot_field;          // dest_mac, own_mac, own_ip, dest_ip, word
  logic [7:0]      constant;
  logic [4:0][7:0] slot_bytes;
  logic [7:0]      slot_constant;
  logic [7:0]      header_byte;
  logic            byte_enable, byte_crc, byte_fcs, byte_start;
  logic [7:0]      byte_value;
  logic [7:0]      payload_data;
  logic [31:0]     crc, crc_next;

  always_comb
    case (kind)
      KIND_CTL: payload_data = ctl_tx_data;
      KIND_RO:  payload_data = ro_tx_data;
      default:  payload_data = echo_read_data;
    endcase

  // Byte k of a field is bits 8k and up from its top. Own MAC and IPv4
  // addresses start at positions that are not multiples of their length, so
  // their index is offset.
  function automatic logic [7:0] mac_byte(input logic [47:0] mac, input logic [2:0] index);
    case (index)
      3'd0:    return mac[47:40];
      3'd1:    return mac[39:32];
      3'd2:    return mac[31:24];
      3'd3:    return mac[23:16];
      3'd4:    return mac[15:8];
      default: return mac[7:0];
    endcase
  endfunction

  assign position      = count[5:0];
  assign own_mac_index = position[2:0] + 3'd2;
  assign own_ip_index  = {1'b0, position[1] ^ !is_arp, position[0]};
  assign dest_ip_index = {1'b0, !position[1], position[0]};

  always_comb begin
    case (position[5:1])
      5'd8:    word = ip_total;
      5'd9:    word = identification;
      5'd11:   word = {8'd64, protocol};
      5'd12:   word = ip_checksum;
      5'd17:   word = is_echo ? 16'h0000 : source_port;
      5'd18:   word = is_echo ? icmp_checksum : dest_port;
      5'd19:   word = udp_length;
      default: word = udp_checksum;
    endcase

    field    = '0;
    constant = 8'h00;
    if (state == PREAMBLE)
      constant = last_in_state ? 8'hD5 : 8'h55;
    else if (state == HEADER)
      case (position)
        6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5:       field = 5'b00001;
        6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11:     field = 5'b00010;
        6'd12:   constant = 8'h08;
        6'd13:   constant = is_arp ? 8'h06 : 8'h00;
        6'd14:   constant = is_arp ? 8'h00 : 8'h45;
        6'd15:   constant = is_arp ? 8'h01 : 8'h00;
        6'd16, 6'd17, 6'd18, 6'd19:
          if (is_arp)
            constant = position[0] ? (position[1] ? 8'h04 : 8'h00) : (position[1] ? 8'h06 : 8'h08);
          else
            field = 5'b10000;
        6'd20:   constant = is_arp ? 8'h00 : 8'h40;
        6'd21:   constant = is_arp ? 8'h02 : 8'h00;
        6'd22, 6'd23, 6'd24, 6'd25:               field = is_arp ? 5'b00010 : 5'b10000;
        6'd26, 6'd27:                             field = is_arp ? 5'b00010 : 5'b00100;
        6'd28, 6'd29:                             field = 5'b00100;
        6'd30, 6'd31:                             field = is_arp ? 5'b00100 : 5'b01000;
        6'd32, 6'd33:                             field = is_arp ? 5'b00001 : 5'b01000;
        6'd34, 6'd35, 6'd36, 6'd37:               field = is_arp ? 5'b00001 : 5'b10000;
        6'd38, 6'd39, 6'd40, 6'd41:               field = is_arp ? 5'b01000 : 5'b10000;
        default: ;
      endcase
  end

  always_comb begin
    header_byte = slot_constant;
    for (int index = 0; index < 5; index++)
      header_byte = header_byte | (slot_bytes[index] & {8{slot_field[index]}});
  end

  eth_crc_byte u_crc (
    .crc  (crc),
    .data (byte_value),
    .next (crc_next)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_enable       <= 1'b0;
      slot_payload      <= 1'b0;
      slot_last_payload <= 1'b0;
      slot_crc          <= 1'b0;
      slot_fcs          <= 1'b0;
      slot_preamble     <= 1'b0;
      slot_field        <= '0;
      slot_bytes        <= '0;
      slot_constant     <= '0;
      byte_enable       <= 1'b0;
      byte_crc          <= 1'b0;
      byte_fcs          <= 1'b0;
      byte_start        <= 1'b0;
      byte_value        <= '0;
      ctl_tx_done       <= 1'b0;
      ro_tx_done        <= 1'b0;
      crc               <= '1;
      tx_enable         <= 1'b0;
      tx_byte           <= '0;
    end else begin
      slot_enable       <= state != IDLE && state != GAP;
      slot_payload      <= state == PAYLOAD;
      slot_last_payload <= state == PAYLOAD && last_in_state;
      slot_crc          <= state == HEADER || state == PAYLOAD || state == PAD;
      slot_fcs          <= state == FCS;
      slot_preamble     <= state == PREAMBLE;
      slot_field        <= field;
      slot_constant     <= constant;
      slot_bytes[0]     <= mac_byte(dest_mac, position[2:0]);
      slot_bytes[1]     <= mac_byte(own_mac, own_mac_index);
      slot_bytes[2]     <= own_ip[31 - 8 * own_ip_index -: 8];
      slot_bytes[3]     <= dest_ip[31 - 8 * dest_ip_index -: 8];
      slot_bytes[4]     <= position[0] ? word[7:0] : word[15:8];

      ctl_tx_done       <= slot_last_payload && kind == KIND_CTL;
      ro_tx_done        <= slot_last_payload && kind == KIND_RO;

      byte_enable <= slot_enable;
      byte_crc    <= slot_crc;
      byte_fcs    <= slot_fcs;
      byte_start  <= slot_preamble;
      byte_value  <= slot_payload ? payload_data : header_byte;

      tx_enable <= byte_enable;
      tx_byte   <= byte_fcs ? ~crc[7:0] : byte_value;
      if (byte_start)
        crc <= '1;
      else if (byte_crc)
        crc <= crc_next;
      else if (byte_fcs)
        crc <= {8'hFF, crc[31:8]};
    end

endmodule
