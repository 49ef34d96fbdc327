// ============================================================================
// softmax_unit.sv
// Running max, base-2 exponent, weight and running sum
// ============================================================================

// Stages, in edges from the key's K-low address (specification, Section
// 2.5):
//  11  m' = max(m, xi) (xi on the first key), r = m' - m, d = m' - xi,
//      both saturated to 31; the running max m is a loop of one cycle
//  12  E(xf)
//  13  p = E(xf) >> sat(d); l = (l >> sat(r)) + p (l = p on the first key)
// The rise sat(r) is passed on to the value accumulators through a delay
// line that holds it over edges 15 and 16.
// Every register here is datapath on the gated clock and has no reset.
module softmax_unit (
  input  logic        clk,
  input  logic [20:0] x,
  input  logic        mx_load,
  input  logic        mx_first,
  input  logic        l_load,
  input  logic        l_first,
  output logic [12:0] m,
  output logic [23:0] l,
  output logic [14:0] p,
  output logic [4:0]  rise
);

  logic [12:0] xi;
  logic [7:0]  xf;
  logic [12:0] d_xm;
  logic [13:0] d_mx;
  logic        up;
  logic [4:0]  r_sat;
  logic [4:0]  d_sat;
  logic [4:0]  r_q;
  logic [4:0]  d_q;
  logic [7:0]  xf_q;
  logic [14:0] etab;
  logic [14:0] e_q;
  logic [14:0] p_next;
  logic [23:0] l_base;
  logic [4:0]  r_d12;
  logic [4:0]  r_d13;
  logic [4:0]  r_d14;

  assign xi = x[20:8];
  assign xf = x[7:0];

  // --------------------------------------------------------------------------
  // Edge 11: running max, rise and distance
  // --------------------------------------------------------------------------
  assign d_xm = 13'($signed(xi) - $signed(m));
  assign d_mx = 14'($signed(m) - $signed(xi));
  assign up   = d_mx[13];

  // sat(n) = min(n, 31), for n = 0 to 8191
  assign r_sat = (|d_xm[12:5]) ? 5'd31 : d_xm[4:0];
  assign d_sat = (|d_mx[12:5]) ? 5'd31 : d_mx[4:0];

  always_ff @(posedge clk) begin
    if (mx_load) begin
      if (mx_first) begin
        m   <= xi;
        r_q <= 5'd0;
        d_q <= 5'd0;
      end else if (up) begin
        m   <= xi;
        r_q <= r_sat;
        d_q <= 5'd0;
      end else begin
        r_q <= 5'd0;
        d_q <= d_sat;
      end
      xf_q <= xf;
    end
  end

  // --------------------------------------------------------------------------
  // Edge 12: E(xf) = round(2^(14 + xf / 256)), rounded half up. Entries
  // evaluated to 60 digits from this definition; none lies within 0.0003
  // of a rounding tie. E(0) = 16384, E(255) = 32679.
  // --------------------------------------------------------------------------
  always_comb begin
    case (xf_q)
      8'd0  : etab = 15'd16384;
      8'd1  : etab = 15'd16428;
      8'd2  : etab = 15'd16473;
      8'd3  : etab = 15'd16518;
      8'd4  : etab = 15'd16562;
      8'd5  : etab = 15'd16607;
      8'd6  : etab = 15'd16652;
      8'd7  : etab = 15'd16697;
      8'd8  : etab = 15'd16743;
      8'd9  : etab = 15'd16788;
      8'd10 : etab = 15'd16834;
      8'd11 : etab = 15'd16879;
      8'd12 : etab = 15'd16925;
      8'd13 : etab = 15'd16971;
      8'd14 : etab = 15'd17017;
      8'd15 : etab = 15'd17063;
      8'd16 : etab = 15'd17109;
      8'd17 : etab = 15'd17156;
      8'd18 : etab = 15'd17202;
      8'd19 : etab = 15'd17249;
      8'd20 : etab = 15'd17296;
      8'd21 : etab = 15'd17343;
      8'd22 : etab = 15'd17390;
      8'd23 : etab = 15'd17437;
      8'd24 : etab = 15'd17484;
      8'd25 : etab = 15'd17531;
      8'd26 : etab = 15'd17579;
      8'd27 : etab = 15'd17627;
      8'd28 : etab = 15'd17674;
      8'd29 : etab = 15'd17722;
      8'd30 : etab = 15'd17770;
      8'd31 : etab = 15'd17819;
      8'd32 : etab = 15'd17867;
      8'd33 : etab = 15'd17915;
      8'd34 : etab = 15'd17964;
      8'd35 : etab = 15'd18013;
      8'd36 : etab = 15'd18061;
      8'd37 : etab = 15'd18110;
      8'd38 : etab = 15'd18160;
      8'd39 : etab = 15'd18209;
      8'd40 : etab = 15'd18258;
      8'd41 : etab = 15'd18308;
      8'd42 : etab = 15'd18357;
      8'd43 : etab = 15'd18407;
      8'd44 : etab = 15'd18457;
      8'd45 : etab = 15'd18507;
      8'd46 : etab = 15'd18557;
      8'd47 : etab = 15'd18607;
      8'd48 : etab = 15'd18658;
      8'd49 : etab = 15'd18708;
      8'd50 : etab = 15'd18759;
      8'd51 : etab = 15'd18810;
      8'd52 : etab = 15'd18861;
      8'd53 : etab = 15'd18912;
      8'd54 : etab = 15'd18963;
      8'd55 : etab = 15'd19015;
      8'd56 : etab = 15'd19066;
      8'd57 : etab = 15'd19118;
      8'd58 : etab = 15'd19170;
      8'd59 : etab = 15'd19222;
      8'd60 : etab = 15'd19274;
      8'd61 : etab = 15'd19326;
      8'd62 : etab = 15'd19379;
      8'd63 : etab = 15'd19431;
      8'd64 : etab = 15'd19484;
      8'd65 : etab = 15'd19537;
      8'd66 : etab = 15'd19590;
      8'd67 : etab = 15'd19643;
      8'd68 : etab = 15'd19696;
      8'd69 : etab = 15'd19750;
      8'd70 : etab = 15'd19803;
      8'd71 : etab = 15'd19857;
      8'd72 : etab = 15'd19911;
      8'd73 : etab = 15'd19965;
      8'd74 : etab = 15'd20019;
      8'd75 : etab = 15'd20073;
      8'd76 : etab = 15'd20127;
      8'd77 : etab = 15'd20182;
      8'd78 : etab = 15'd20237;
      8'd79 : etab = 15'd20292;
      8'd80 : etab = 15'd20347;
      8'd81 : etab = 15'd20402;
      8'd82 : etab = 15'd20457;
      8'd83 : etab = 15'd20513;
      8'd84 : etab = 15'd20568;
      8'd85 : etab = 15'd20624;
      8'd86 : etab = 15'd20680;
      8'd87 : etab = 15'd20736;
      8'd88 : etab = 15'd20792;
      8'd89 : etab = 15'd20849;
      8'd90 : etab = 15'd20905;
      8'd91 : etab = 15'd20962;
      8'd92 : etab = 15'd21019;
      8'd93 : etab = 15'd21076;
      8'd94 : etab = 15'd21133;
      8'd95 : etab = 15'd21190;
      8'd96 : etab = 15'd21247;
      8'd97 : etab = 15'd21305;
      8'd98 : etab = 15'd21363;
      8'd99 : etab = 15'd21421;
      8'd100: etab = 15'd21479;
      8'd101: etab = 15'd21537;
      8'd102: etab = 15'd21595;
      8'd103: etab = 15'd21654;
      8'd104: etab = 15'd21713;
      8'd105: etab = 15'd21772;
      8'd106: etab = 15'd21831;
      8'd107: etab = 15'd21890;
      8'd108: etab = 15'd21949;
      8'd109: etab = 15'd22009;
      8'd110: etab = 15'd22068;
      8'd111: etab = 15'd22128;
      8'd112: etab = 15'd22188;
      8'd113: etab = 15'd22248;
      8'd114: etab = 15'd22309;
      8'd115: etab = 15'd22369;
      8'd116: etab = 15'd22430;
      8'd117: etab = 15'd22491;
      8'd118: etab = 15'd22552;
      8'd119: etab = 15'd22613;
      8'd120: etab = 15'd22674;
      8'd121: etab = 15'd22735;
      8'd122: etab = 15'd22797;
      8'd123: etab = 15'd22859;
      8'd124: etab = 15'd22921;
      8'd125: etab = 15'd22983;
      8'd126: etab = 15'd23045;
      8'd127: etab = 15'd23108;
      8'd128: etab = 15'd23170;
      8'd129: etab = 15'd23233;
      8'd130: etab = 15'd23296;
      8'd131: etab = 15'd23359;
      8'd132: etab = 15'd23423;
      8'd133: etab = 15'd23486;
      8'd134: etab = 15'd23550;
      8'd135: etab = 15'd23614;
      8'd136: etab = 15'd23678;
      8'd137: etab = 15'd23742;
      8'd138: etab = 15'd23806;
      8'd139: etab = 15'd23871;
      8'd140: etab = 15'd23936;
      8'd141: etab = 15'd24001;
      8'd142: etab = 15'd24066;
      8'd143: etab = 15'd24131;
      8'd144: etab = 15'd24196;
      8'd145: etab = 15'd24262;
      8'd146: etab = 15'd24328;
      8'd147: etab = 15'd24394;
      8'd148: etab = 15'd24460;
      8'd149: etab = 15'd24526;
      8'd150: etab = 15'd24593;
      8'd151: etab = 15'd24659;
      8'd152: etab = 15'd24726;
      8'd153: etab = 15'd24793;
      8'd154: etab = 15'd24860;
      8'd155: etab = 15'd24928;
      8'd156: etab = 15'd24995;
      8'd157: etab = 15'd25063;
      8'd158: etab = 15'd25131;
      8'd159: etab = 15'd25199;
      8'd160: etab = 15'd25268;
      8'd161: etab = 15'd25336;
      8'd162: etab = 15'd25405;
      8'd163: etab = 15'd25474;
      8'd164: etab = 15'd25543;
      8'd165: etab = 15'd25612;
      8'd166: etab = 15'd25681;
      8'd167: etab = 15'd25751;
      8'd168: etab = 15'd25821;
      8'd169: etab = 15'd25891;
      8'd170: etab = 15'd25961;
      8'd171: etab = 15'd26031;
      8'd172: etab = 15'd26102;
      8'd173: etab = 15'd26173;
      8'd174: etab = 15'd26244;
      8'd175: etab = 15'd26315;
      8'd176: etab = 15'd26386;
      8'd177: etab = 15'd26458;
      8'd178: etab = 15'd26530;
      8'd179: etab = 15'd26601;
      8'd180: etab = 15'd26674;
      8'd181: etab = 15'd26746;
      8'd182: etab = 15'd26818;
      8'd183: etab = 15'd26891;
      8'd184: etab = 15'd26964;
      8'd185: etab = 15'd27037;
      8'd186: etab = 15'd27110;
      8'd187: etab = 15'd27184;
      8'd188: etab = 15'd27258;
      8'd189: etab = 15'd27332;
      8'd190: etab = 15'd27406;
      8'd191: etab = 15'd27480;
      8'd192: etab = 15'd27554;
      8'd193: etab = 15'd27629;
      8'd194: etab = 15'd27704;
      8'd195: etab = 15'd27779;
      8'd196: etab = 15'd27855;
      8'd197: etab = 15'd27930;
      8'd198: etab = 15'd28006;
      8'd199: etab = 15'd28082;
      8'd200: etab = 15'd28158;
      8'd201: etab = 15'd28234;
      8'd202: etab = 15'd28311;
      8'd203: etab = 15'd28388;
      8'd204: etab = 15'd28464;
      8'd205: etab = 15'd28542;
      8'd206: etab = 15'd28619;
      8'd207: etab = 15'd28697;
      8'd208: etab = 15'd28774;
      8'd209: etab = 15'd28852;
      8'd210: etab = 15'd28931;
      8'd211: etab = 15'd29009;
      8'd212: etab = 15'd29088;
      8'd213: etab = 15'd29167;
      8'd214: etab = 15'd29246;
      8'd215: etab = 15'd29325;
      8'd216: etab = 15'd29405;
      8'd217: etab = 15'd29484;
      8'd218: etab = 15'd29564;
      8'd219: etab = 15'd29644;
      8'd220: etab = 15'd29725;
      8'd221: etab = 15'd29805;
      8'd222: etab = 15'd29886;
      8'd223: etab = 15'd29967;
      8'd224: etab = 15'd30048;
      8'd225: etab = 15'd30130;
      8'd226: etab = 15'd30212;
      8'd227: etab = 15'd30293;
      8'd228: etab = 15'd30376;
      8'd229: etab = 15'd30458;
      8'd230: etab = 15'd30541;
      8'd231: etab = 15'd30623;
      8'd232: etab = 15'd30706;
      8'd233: etab = 15'd30790;
      8'd234: etab = 15'd30873;
      8'd235: etab = 15'd30957;
      8'd236: etab = 15'd31041;
      8'd237: etab = 15'd31125;
      8'd238: etab = 15'd31209;
      8'd239: etab = 15'd31294;
      8'd240: etab = 15'd31379;
      8'd241: etab = 15'd31464;
      8'd242: etab = 15'd31549;
      8'd243: etab = 15'd31635;
      8'd244: etab = 15'd31720;
      8'd245: etab = 15'd31806;
      8'd246: etab = 15'd31893;
      8'd247: etab = 15'd31979;
      8'd248: etab = 15'd32066;
      8'd249: etab = 15'd32153;
      8'd250: etab = 15'd32240;
      8'd251: etab = 15'd32327;
      8'd252: etab = 15'd32415;
      8'd253: etab = 15'd32503;
      8'd254: etab = 15'd32591;
      8'd255: etab = 15'd32679;
      default: etab = 15'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    e_q <= etab;
  end

  // --------------------------------------------------------------------------
  // Edge 13: weight and running sum
  // --------------------------------------------------------------------------
  assign p_next = e_q >> d_q;
  assign l_base = l_first ? 24'd0 : (l >> r_q);

  always_ff @(posedge clk) begin
    if (l_load) begin
      p <= p_next;
      l <= l_base + {9'd0, p_next};
    end
  end

  // --------------------------------------------------------------------------
  // Rise toward the accumulators (valid over edges 14 to 16 of the key)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    r_d12 <= r_q;
    r_d13 <= r_d12;
    r_d14 <= r_d13;
  end

  assign rise = r_d14;

endmodule
