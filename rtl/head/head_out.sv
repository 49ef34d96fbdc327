// ============================================================================
// head_out.sv
// Output buffer, reciprocal, normalization, gating and result beats
// ============================================================================

// The output buffer takes a query's result on the copy edges chosen by
// head_ctrl: m with the gates and the query's tags, l, then the 16
// accumulators of half A and of half B. The copy of l starts the reciprocal
// R = floor(2^40 / l), by restoring division with one quotient bit a cycle
// (27 cycles, since 2^14 <= l < 2^24). The 32 channels then pass one a cycle,
// in batches of eight (one result beat), through the pipeline:
//   M1  acc * R[7:0], acc * R[15:8], acc * R[23:16], acc * R[26:24]; gate byte
//   M2  two partial sums; G(g)
//   M3  (acc * R) >>> 32
//   M4  o = sat16((acc * R) >>> 32)
//   M5  o * G[7:0], o * G[14:8]
//   M6  y = (o * G) >>> 15 with the gate enabled, else o, shifted into the
//       beat register
// A batch is issued only when the beat register is empty or moving on, and
// a full beat register moves into the result register only when that is
// empty, so res_ready feeds the res_valid flop alone (a beat leaves at most
// every other cycle). After the fourth beat the statistics beat is formed,
// which releases the buffer: about 85 cycles after the copy of l.
// The buffer and the datapath run on the gated clock and have no reset; the
// sequencing flops and the result handshake run on the ungated clock.
module head_out (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              gclk,
  // Running state of the finished query
  input  logic [12:0]       m,
  input  logic [23:0]       l,
  input  logic [15:0][31:0] acc_a,
  input  logic [15:0][31:0] acc_b,
  // Gates and tags of the query's slot
  input  logic [1:0][255:0] slot_g,
  input  logic [1:0][15:0]  slot_qidx,
  input  logic [1:0]        slot_mode,
  input  logic [1:0]        slot_ge,
  // Copies from head_ctrl
  input  logic              cp_m,
  input  logic              cp_l,
  input  logic              cp_a,
  input  logic              cp_b,
  input  logic              cp_slot,
  // Result port
  output logic              res_valid,
  output logic [127:0]      res_data,
  output logic              res_last,
  input  logic              res_ready,
  // Buffer released, unit active
  output logic              out_release,
  output logic              out_active
);

  localparam logic [1:0] OS_IDLE = 2'd0;
  localparam logic [1:0] OS_DIV  = 2'd1;
  localparam logic [1:0] OS_ISS  = 2'd2;

  // Output buffer (gated clock)
  logic [31:0][31:0] ob_acc;
  logic [31:0][7:0]  ob_g;
  logic [12:0]       ob_m;
  logic [23:0]       ob_l;
  logic [15:0]       ob_qidx;
  logic              ob_mode;
  logic              ob_ge;
  logic [255:0]      gsel;

  // Reciprocal (gated clock)
  logic [23:0]       rem;
  logic [26:0]       quo;
  logic [24:0]       rem2;
  logic [24:0]       rdiff;

  // Channel pipeline (gated clock)
  logic [39:0]       m1_p0;
  logic [39:0]       m1_p1;
  logic [39:0]       m1_p2;
  logic [34:0]       m1_p3;
  logic [7:0]        m1_g;
  logic [47:0]       m2_t0;
  logic [42:0]       m2_t1;
  logic [14:0]       m2_gv;
  logic [26:0]       m3_next;
  logic [26:0]       m3_hi;
  logic [14:0]       m3_gv;
  logic [15:0]       m4_o;
  logic [14:0]       m4_gv;
  logic [23:0]       m5_ya;
  logic [22:0]       m5_yb;
  logic [15:0]       m5_o;
  logic [15:0]       m6_prod;
  logic [15:0]       m6_y;
  logic [14:0]       gtab;
  logic [127:0]      beat;
  logic [127:0]      stats;
  logic [127:0]      res_data_q;

  // Sequencing (ungated clock)
  logic [1:0]        ostate;
  logic [4:0]        div_count;
  logic              issuing;
  logic [2:0]        iss_count;
  logic [2:0]        batch;
  logic [5:1]        vp;
  logic [3:0]        beat_count;
  logic              beat_stats;
  logic              res_valid_q;
  logic              res_last_q;
  logic              release_q;
  logic              batch_free;
  logic              stats_load;
  logic              batch_start;
  logic              move;

  genvar c;

  // --------------------------------------------------------------------------
  // Output buffer: copies, then one channel shifted out per issue
  // --------------------------------------------------------------------------
  assign gsel = slot_g[cp_slot];

  always_ff @(posedge gclk) begin
    if (cp_m) begin
      ob_m    <= m;
      ob_qidx <= slot_qidx[cp_slot];
      ob_mode <= slot_mode[cp_slot];
      ob_ge   <= slot_ge[cp_slot];
    end
  end

  always_ff @(posedge gclk) begin
    if (cp_l) begin
      ob_l <= l;
    end
  end

  generate
    for (c = 0; c < 32; c = c + 1) begin : g_buf
      if (c < 16) begin : g_half_a
        always_ff @(posedge gclk) begin
          if (cp_a) begin
            ob_acc[c] <= acc_a[c];
          end else if (issuing) begin
            ob_acc[c] <= ob_acc[c+1];
          end
        end
      end else if (c < 31) begin : g_half_b
        always_ff @(posedge gclk) begin
          if (cp_b) begin
            ob_acc[c] <= acc_b[c-16];
          end else if (issuing) begin
            ob_acc[c] <= ob_acc[c+1];
          end
        end
      end else begin : g_last
        always_ff @(posedge gclk) begin
          if (cp_b) begin
            ob_acc[c] <= acc_b[c-16];
          end
        end
      end

      if (c < 31) begin : g_gate_shift
        always_ff @(posedge gclk) begin
          if (cp_m) begin
            ob_g[c] <= gsel[8*c +: 8];
          end else if (issuing) begin
            ob_g[c] <= ob_g[c+1];
          end
        end
      end else begin : g_gate_last
        always_ff @(posedge gclk) begin
          if (cp_m) begin
            ob_g[c] <= gsel[8*c +: 8];
          end
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Reciprocal by restoring division. Before the first step the partial
  // remainder is 2^13: the quotient bits above bit 26 are all 0.
  // --------------------------------------------------------------------------
  assign rem2  = {rem, 1'b0};
  assign rdiff = rem2 - {1'b0, ob_l};

  always_ff @(posedge gclk) begin
    if (cp_l) begin
      rem <= 24'd8192;
      quo <= 27'd0;
    end else if (ostate == OS_DIV) begin
      if (rdiff[24]) begin
        rem <= rem2[23:0];
        quo <= {quo[25:0], 1'b0};
      end else begin
        rem <= rdiff[23:0];
        quo <= {quo[25:0], 1'b1};
      end
    end
  end

  // --------------------------------------------------------------------------
  // M1: four partial products of acc * R, gate byte
  // --------------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    m1_p0 <= 40'($signed(ob_acc[0]) * $signed({1'b0, quo[7:0]}));
    m1_p1 <= 40'($signed(ob_acc[0]) * $signed({1'b0, quo[15:8]}));
    m1_p2 <= 40'($signed(ob_acc[0]) * $signed({1'b0, quo[23:16]}));
    m1_p3 <= 35'($signed(ob_acc[0]) * $signed({1'b0, quo[26:24]}));
    m1_g  <= ob_g[0];
  end

  // --------------------------------------------------------------------------
  // M2: acc * R[15:0] and acc * R[26:16]; G(g)
  // --------------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    m2_t0 <= 48'($signed({m1_p1, 8'd0}) + $signed(m1_p0));
    m2_t1 <= 43'($signed({m1_p3, 8'd0}) + $signed(m1_p2));
    m2_gv <= gtab;
  end

  // G(g) = min(round(32768 / (1 + e^(-g / 16))), 32767), rounded half up,
  // for the signed gate byte g. Entries evaluated to 60 digits from this
  // definition; none but G(0) = 16384 lies within 0.0008 of a rounding tie.
  always_comb begin
    case (m1_g)
      8'h00: gtab = 15'd16384;
      8'h01: gtab = 15'd16896;
      8'h02: gtab = 15'd17407;
      8'h03: gtab = 15'd17916;
      8'h04: gtab = 15'd18421;
      8'h05: gtab = 15'd18923;
      8'h06: gtab = 15'd19420;
      8'h07: gtab = 15'd19912;
      8'h08: gtab = 15'd20397;
      8'h09: gtab = 15'd20874;
      8'h0a: gtab = 15'd21344;
      8'h0b: gtab = 15'd21804;
      8'h0c: gtab = 15'd22255;
      8'h0d: gtab = 15'd22696;
      8'h0e: gtab = 15'd23127;
      8'h0f: gtab = 15'd23547;
      8'h10: gtab = 15'd23955;
      8'h11: gtab = 15'd24352;
      8'h12: gtab = 15'd24737;
      8'h13: gtab = 15'd25110;
      8'h14: gtab = 15'd25471;
      8'h15: gtab = 15'd25819;
      8'h16: gtab = 15'd26155;
      8'h17: gtab = 15'd26479;
      8'h18: gtab = 15'd26790;
      8'h19: gtab = 15'd27090;
      8'h1a: gtab = 15'd27377;
      8'h1b: gtab = 15'd27653;
      8'h1c: gtab = 15'd27917;
      8'h1d: gtab = 15'd28169;
      8'h1e: gtab = 15'd28411;
      8'h1f: gtab = 15'd28642;
      8'h20: gtab = 15'd28862;
      8'h21: gtab = 15'd29072;
      8'h22: gtab = 15'd29272;
      8'h23: gtab = 15'd29462;
      8'h24: gtab = 15'd29644;
      8'h25: gtab = 15'd29816;
      8'h26: gtab = 15'd29979;
      8'h27: gtab = 15'd30135;
      8'h28: gtab = 15'd30282;
      8'h29: gtab = 15'd30422;
      8'h2a: gtab = 15'd30555;
      8'h2b: gtab = 15'd30680;
      8'h2c: gtab = 15'd30799;
      8'h2d: gtab = 15'd30912;
      8'h2e: gtab = 15'd31018;
      8'h2f: gtab = 15'd31119;
      8'h30: gtab = 15'd31214;
      8'h31: gtab = 15'd31304;
      8'h32: gtab = 15'd31389;
      8'h33: gtab = 15'd31469;
      8'h34: gtab = 15'd31545;
      8'h35: gtab = 15'd31616;
      8'h36: gtab = 15'd31684;
      8'h37: gtab = 15'd31747;
      8'h38: gtab = 15'd31807;
      8'h39: gtab = 15'd31864;
      8'h3a: gtab = 15'd31917;
      8'h3b: gtab = 15'd31968;
      8'h3c: gtab = 15'd32015;
      8'h3d: gtab = 15'd32060;
      8'h3e: gtab = 15'd32102;
      8'h3f: gtab = 15'd32141;
      8'h40: gtab = 15'd32179;
      8'h41: gtab = 15'd32214;
      8'h42: gtab = 15'd32247;
      8'h43: gtab = 15'd32278;
      8'h44: gtab = 15'd32307;
      8'h45: gtab = 15'd32335;
      8'h46: gtab = 15'd32361;
      8'h47: gtab = 15'd32385;
      8'h48: gtab = 15'd32408;
      8'h49: gtab = 15'd32430;
      8'h4a: gtab = 15'd32450;
      8'h4b: gtab = 15'd32469;
      8'h4c: gtab = 15'd32487;
      8'h4d: gtab = 15'd32504;
      8'h4e: gtab = 15'd32520;
      8'h4f: gtab = 15'd32535;
      8'h50: gtab = 15'd32549;
      8'h51: gtab = 15'd32562;
      8'h52: gtab = 15'd32574;
      8'h53: gtab = 15'd32586;
      8'h54: gtab = 15'd32597;
      8'h55: gtab = 15'd32607;
      8'h56: gtab = 15'd32617;
      8'h57: gtab = 15'd32626;
      8'h58: gtab = 15'd32635;
      8'h59: gtab = 15'd32643;
      8'h5a: gtab = 15'd32650;
      8'h5b: gtab = 15'd32657;
      8'h5c: gtab = 15'd32664;
      8'h5d: gtab = 15'd32670;
      8'h5e: gtab = 15'd32676;
      8'h5f: gtab = 15'd32682;
      8'h60: gtab = 15'd32687;
      8'h61: gtab = 15'd32692;
      8'h62: gtab = 15'd32696;
      8'h63: gtab = 15'd32701;
      8'h64: gtab = 15'd32705;
      8'h65: gtab = 15'd32709;
      8'h66: gtab = 15'd32712;
      8'h67: gtab = 15'd32716;
      8'h68: gtab = 15'd32719;
      8'h69: gtab = 15'd32722;
      8'h6a: gtab = 15'd32725;
      8'h6b: gtab = 15'd32727;
      8'h6c: gtab = 15'd32730;
      8'h6d: gtab = 15'd32732;
      8'h6e: gtab = 15'd32734;
      8'h6f: gtab = 15'd32736;
      8'h70: gtab = 15'd32738;
      8'h71: gtab = 15'd32740;
      8'h72: gtab = 15'd32742;
      8'h73: gtab = 15'd32743;
      8'h74: gtab = 15'd32745;
      8'h75: gtab = 15'd32746;
      8'h76: gtab = 15'd32747;
      8'h77: gtab = 15'd32749;
      8'h78: gtab = 15'd32750;
      8'h79: gtab = 15'd32751;
      8'h7a: gtab = 15'd32752;
      8'h7b: gtab = 15'd32753;
      8'h7c: gtab = 15'd32754;
      8'h7d: gtab = 15'd32755;
      8'h7e: gtab = 15'd32756;
      8'h7f: gtab = 15'd32756;
      8'h80: gtab = 15'd11;
      8'h81: gtab = 15'd12;
      8'h82: gtab = 15'd12;
      8'h83: gtab = 15'd13;
      8'h84: gtab = 15'd14;
      8'h85: gtab = 15'd15;
      8'h86: gtab = 15'd16;
      8'h87: gtab = 15'd17;
      8'h88: gtab = 15'd18;
      8'h89: gtab = 15'd19;
      8'h8a: gtab = 15'd21;
      8'h8b: gtab = 15'd22;
      8'h8c: gtab = 15'd23;
      8'h8d: gtab = 15'd25;
      8'h8e: gtab = 15'd26;
      8'h8f: gtab = 15'd28;
      8'h90: gtab = 15'd30;
      8'h91: gtab = 15'd32;
      8'h92: gtab = 15'd34;
      8'h93: gtab = 15'd36;
      8'h94: gtab = 15'd38;
      8'h95: gtab = 15'd41;
      8'h96: gtab = 15'd43;
      8'h97: gtab = 15'd46;
      8'h98: gtab = 15'd49;
      8'h99: gtab = 15'd52;
      8'h9a: gtab = 15'd56;
      8'h9b: gtab = 15'd59;
      8'h9c: gtab = 15'd63;
      8'h9d: gtab = 15'd67;
      8'h9e: gtab = 15'd72;
      8'h9f: gtab = 15'd76;
      8'ha0: gtab = 15'd81;
      8'ha1: gtab = 15'd86;
      8'ha2: gtab = 15'd92;
      8'ha3: gtab = 15'd98;
      8'ha4: gtab = 15'd104;
      8'ha5: gtab = 15'd111;
      8'ha6: gtab = 15'd118;
      8'ha7: gtab = 15'd125;
      8'ha8: gtab = 15'd133;
      8'ha9: gtab = 15'd142;
      8'haa: gtab = 15'd151;
      8'hab: gtab = 15'd161;
      8'hac: gtab = 15'd171;
      8'had: gtab = 15'd182;
      8'hae: gtab = 15'd194;
      8'haf: gtab = 15'd206;
      8'hb0: gtab = 15'd219;
      8'hb1: gtab = 15'd233;
      8'hb2: gtab = 15'd248;
      8'hb3: gtab = 15'd264;
      8'hb4: gtab = 15'd281;
      8'hb5: gtab = 15'd299;
      8'hb6: gtab = 15'd318;
      8'hb7: gtab = 15'd338;
      8'hb8: gtab = 15'd360;
      8'hb9: gtab = 15'd383;
      8'hba: gtab = 15'd407;
      8'hbb: gtab = 15'd433;
      8'hbc: gtab = 15'd461;
      8'hbd: gtab = 15'd490;
      8'hbe: gtab = 15'd521;
      8'hbf: gtab = 15'd554;
      8'hc0: gtab = 15'd589;
      8'hc1: gtab = 15'd627;
      8'hc2: gtab = 15'd666;
      8'hc3: gtab = 15'd708;
      8'hc4: gtab = 15'd753;
      8'hc5: gtab = 15'd800;
      8'hc6: gtab = 15'd851;
      8'hc7: gtab = 15'd904;
      8'hc8: gtab = 15'd961;
      8'hc9: gtab = 15'd1021;
      8'hca: gtab = 15'd1084;
      8'hcb: gtab = 15'd1152;
      8'hcc: gtab = 15'd1223;
      8'hcd: gtab = 15'd1299;
      8'hce: gtab = 15'd1379;
      8'hcf: gtab = 15'd1464;
      8'hd0: gtab = 15'd1554;
      8'hd1: gtab = 15'd1649;
      8'hd2: gtab = 15'd1750;
      8'hd3: gtab = 15'd1856;
      8'hd4: gtab = 15'd1969;
      8'hd5: gtab = 15'd2088;
      8'hd6: gtab = 15'd2213;
      8'hd7: gtab = 15'd2346;
      8'hd8: gtab = 15'd2486;
      8'hd9: gtab = 15'd2633;
      8'hda: gtab = 15'd2789;
      8'hdb: gtab = 15'd2952;
      8'hdc: gtab = 15'd3124;
      8'hdd: gtab = 15'd3306;
      8'hde: gtab = 15'd3496;
      8'hdf: gtab = 15'd3696;
      8'he0: gtab = 15'd3906;
      8'he1: gtab = 15'd4126;
      8'he2: gtab = 15'd4357;
      8'he3: gtab = 15'd4599;
      8'he4: gtab = 15'd4851;
      8'he5: gtab = 15'd5115;
      8'he6: gtab = 15'd5391;
      8'he7: gtab = 15'd5678;
      8'he8: gtab = 15'd5978;
      8'he9: gtab = 15'd6289;
      8'hea: gtab = 15'd6613;
      8'heb: gtab = 15'd6949;
      8'hec: gtab = 15'd7297;
      8'hed: gtab = 15'd7658;
      8'hee: gtab = 15'd8031;
      8'hef: gtab = 15'd8416;
      8'hf0: gtab = 15'd8813;
      8'hf1: gtab = 15'd9221;
      8'hf2: gtab = 15'd9641;
      8'hf3: gtab = 15'd10072;
      8'hf4: gtab = 15'd10513;
      8'hf5: gtab = 15'd10964;
      8'hf6: gtab = 15'd11424;
      8'hf7: gtab = 15'd11894;
      8'hf8: gtab = 15'd12371;
      8'hf9: gtab = 15'd12856;
      8'hfa: gtab = 15'd13348;
      8'hfb: gtab = 15'd13845;
      8'hfc: gtab = 15'd14347;
      8'hfd: gtab = 15'd14852;
      8'hfe: gtab = 15'd15361;
      8'hff: gtab = 15'd15872;
      default: gtab = 15'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // M3: (acc * R) >>> 32
  // --------------------------------------------------------------------------
  assign m3_next = 27'(($signed({m2_t1, 16'd0}) + $signed(59'($signed(m2_t0)))) >>> 32);

  always_ff @(posedge gclk) begin
    m3_hi <= m3_next;
    m3_gv <= m2_gv;
  end

  // --------------------------------------------------------------------------
  // M4: saturation to 16 bits
  // --------------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (!m3_hi[26] && (|m3_hi[25:15])) begin
      m4_o <= 16'h7fff;
    end else if (m3_hi[26] && !(&m3_hi[25:15])) begin
      m4_o <= 16'h8000;
    end else begin
      m4_o <= m3_hi[15:0];
    end
    m4_gv <= m3_gv;
  end

  // --------------------------------------------------------------------------
  // M5: partial products of o * G
  // --------------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    m5_ya <= 24'($signed(m4_o) * $signed({1'b0, m4_gv[7:0]}));
    m5_yb <= 23'($signed(m4_o) * $signed({1'b0, m4_gv[14:8]}));
    m5_o  <= m4_o;
  end

  // --------------------------------------------------------------------------
  // M6: gated output, shifted into the beat register
  // --------------------------------------------------------------------------
  assign m6_prod = 16'(($signed({m5_yb, 8'd0}) + $signed(31'($signed(m5_ya)))) >>> 15);
  assign m6_y    = ob_ge ? m6_prod : m5_o;

  assign stats = {71'd0, ob_mode, ob_qidx, ob_l, {3{ob_m[12]}}, ob_m};

  always_ff @(posedge gclk) begin
    if (stats_load) begin
      beat <= stats;
    end else if (vp[5]) begin
      beat <= {m6_y, beat[127:16]};
    end
  end

  always_ff @(posedge gclk) begin
    if (move) begin
      res_data_q <= beat;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------
  assign batch_free  = (ostate == OS_ISS) & ~issuing & ((beat_count == 4'd0) | move) & ~(|vp);
  assign stats_load  = batch_free & (batch == 3'd4);
  assign batch_start = batch_free & (batch != 3'd4);
  assign move        = (beat_count == 4'd8) & ~res_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ostate      <= OS_IDLE;
      div_count   <= 5'd0;
      issuing     <= 1'b0;
      iss_count   <= 3'd0;
      batch       <= 3'd0;
      vp          <= 5'd0;
      beat_count  <= 4'd0;
      beat_stats  <= 1'b0;
      res_valid_q <= 1'b0;
      res_last_q  <= 1'b0;
      release_q   <= 1'b0;
    end else begin
      // Reciprocal, then the batches
      if (cp_l) begin
        ostate    <= OS_DIV;
        div_count <= 5'd26;
      end else if (ostate == OS_DIV) begin
        div_count <= div_count - 5'd1;
        if (div_count == 5'd0) begin
          ostate <= OS_ISS;
        end
      end else if (stats_load) begin
        ostate <= OS_IDLE;
      end

      if (batch_start) begin
        issuing   <= 1'b1;
        iss_count <= 3'd0;
      end else if (issuing) begin
        iss_count <= iss_count + 3'd1;
        if (iss_count == 3'd7) begin
          issuing <= 1'b0;
          batch   <= batch + 3'd1;
        end
      end else if (stats_load) begin
        batch <= 3'd0;
      end

      vp <= {vp[4:1], issuing};

      // Beat register: eight outputs or the statistics, then moved on; the
      // statistics may enter on the edge that moves the fourth beat out
      if (stats_load) begin
        beat_count <= 4'd8;
        beat_stats <= 1'b1;
      end else if (move) begin
        beat_count <= 4'd0;
        beat_stats <= 1'b0;
      end else if (vp[5]) begin
        beat_count <= beat_count + 4'd1;
      end

      // Result register handshake
      if (move) begin
        res_valid_q <= 1'b1;
        res_last_q  <= beat_stats;
      end else if (res_ready) begin
        res_valid_q <= 1'b0;
      end

      release_q <= stats_load;
    end
  end

  assign res_valid   = res_valid_q;
  assign res_data    = res_data_q;
  assign res_last    = res_last_q;
  assign out_release = release_q;
  assign out_active  = (ostate != OS_IDLE) | issuing | (|vp) | (beat_count != 4'd0) | res_valid_q | release_q;

endmodule
