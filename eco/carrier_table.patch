--- a/model/carrier_table.py
+++ b/model/carrier_table.py
@@ -1,29 +1,54 @@
 #!/usr/bin/env python3
-"""Carrier randomization table for Mode 3, one segment, and its RTL lookup module.
-
-The standard's Mode 3 intra-segment randomization table is not available to the
-project, so POSITION_OF_CARRIER below is a placeholder permutation of the 384
-data carriers.  Regenerate rtl/carrier_position.sv after replacing it.
-"""
+# Carrier randomization table and its RTL lookup module
 
 import sys
 
 CARRIERS = 384
 
+# Mode 3 intra-segment carrier randomization, from ARIB STD-B31, Transmission System for Digital
+# Terrestrial Television Broadcasting, Chapter 3, frequency interleaving. Entry i is the data-carrier
+# position, in order of frequency, that the transmitter gives to carrier i of the time interleaver's
+# output, so the receiver takes carrier i from received position POSITION_OF_CARRIER[i].
+# The figures were typed in from the Mode 3 table of the frequency deinterleaver of an open-source
+# ISDB-T receiver (gr-isdbt), which applies them in the same direction. They have not been compared
+# with the standard's printed table.
+POSITION_OF_CARRIER = (
+     62,  13, 371,  11, 285, 336, 365, 220, 226,  92,  56,  46, 120, 175, 298, 352, 172, 235,  53, 164, 368, 187, 125,  82,  # 0-23
+      5,  45, 173, 258, 135, 182, 141, 273, 126, 264, 286,  88, 233,  61, 249, 367, 310, 179, 155,  57, 123, 208,  14, 227,  # 24-47
+    100, 311, 205,  79, 184, 185, 328,  77, 115, 277, 112,  20, 199, 178, 143, 152, 215, 204, 139, 234, 358, 192, 309, 183,  # 48-71
+     81, 129, 256, 314, 101,  43,  97, 324, 142, 157,  90, 214, 102,  29, 303, 363, 261,  31,  22,  52, 305, 301, 293, 177,  # 72-95
+    116, 296,  85, 196, 191, 114,  58, 198,  16, 167, 145, 119, 245, 113, 295, 193, 232,  17, 108, 283, 246,  64, 237, 189,  # 96-119
+    128, 373, 302, 320, 239, 335, 356,  39, 347, 351,  73, 158, 276, 243,  99,  38, 287,   3, 330, 153, 315, 117, 289, 213,  # 120-143
+    210, 149, 383, 337, 339, 151, 241, 321, 217,  30, 334, 161, 322,  49, 176, 359,  12, 346,  60,  28, 229, 265, 288, 225,  # 144-167
+    382,  59, 181, 170, 319, 341,  86, 251, 133, 344, 361, 109,  44, 369, 268, 257, 323,  55, 317, 381, 121, 360, 260, 275,  # 168-191
+    190,  19,  63,  18, 248,   9, 240, 211, 150, 230, 332, 231,  71, 255, 350, 355,  83,  87, 154, 218, 138, 269, 348, 130,  # 192-215
+    160, 278, 377, 216, 236, 308, 223, 254,  25,  98, 300, 201, 137, 219,  36, 325, 124,  66, 353, 169,  21,  35, 107,  50,  # 216-239
+    106, 333, 326, 262, 252, 271, 263, 372, 136,   0, 366, 206, 159, 122, 188,   6, 284,  96,  26, 200, 197, 186, 345, 340,  # 240-263
+    349, 103,  84, 228, 212,   2,  67, 318,   1,  74, 342, 166, 194,  33,  68, 267, 111, 118, 140, 195, 105, 202, 291, 259,  # 264-287
+     23, 171,  65, 281,  24, 165,   8,  94, 222, 331,  34, 238, 364, 376, 266,  89,  80, 253, 163, 280, 247,   4, 362, 379,  # 288-311
+    290, 279,  54,  78, 180,  72, 316, 282, 131, 207, 343, 370, 306, 221, 132,   7, 148, 299, 168, 224,  48,  47, 357, 313,  # 312-335
+     75, 104,  70, 147,  40, 110, 374,  69, 146,  37, 375, 354, 174,  41,  32, 304, 307, 312,  15, 272, 134, 242, 203, 209,  # 336-359
+    380, 162, 297, 327,  10,  93,  42, 250, 156, 338, 292, 144, 378, 294, 329, 127, 270,  76,  95,  91, 244, 274,  27,  51,  # 360-383
+)
+
 
 def position_of_carrier(carrier):
     """Received data-carrier position that holds time-interleaver carrier i."""
-    return (carrier * 173 + 29) % CARRIERS
+    return POSITION_OF_CARRIER[carrier]
+
+
+CARRIER_OF_POSITION = tuple(sorted(range(CARRIERS), key=position_of_carrier))
 
 
 def carrier_of_position(position):
     """Inverse of position_of_carrier."""
-    return ((position - 29) * 293) % CARRIERS
+    return CARRIER_OF_POSITION[position]
 
 
 def check_table():
-    positions = [position_of_carrier(i) for i in range(CARRIERS)]
-    if sorted(positions) != list(range(CARRIERS)):
+    if len(POSITION_OF_CARRIER) != CARRIERS:
+        raise SystemExit(f"carrier table has {len(POSITION_OF_CARRIER)} entries, not {CARRIERS}")
+    if sorted(POSITION_OF_CARRIER) != list(range(CARRIERS)):
         raise SystemExit("carrier table is not a permutation")
     for i in range(CARRIERS):
         if carrier_of_position(position_of_carrier(i)) != i:
@@ -52,8 +77,16 @@
         handle.write("\n".join(lines) + "\n")
 
 
+def write_table(path):
+    with open(path, "w") as handle:
+        handle.write("".join(f"{position_of_carrier(i):03x}\n" for i in range(CARRIERS)))
+
+
 if __name__ == "__main__":
     check_table()
     target = sys.argv[1] if len(sys.argv) > 1 else "rtl/carrier_position.sv"
     write_module(target)
     print(f"carrier_table: wrote {target}")
+    if len(sys.argv) > 2:
+        write_table(sys.argv[2])
+        print(f"carrier_table: wrote {sys.argv[2]}")
--- a/rtl/carrier_position.sv
+++ b/rtl/carrier_position.sv
@@ -7,390 +7,390 @@
 
   always_comb begin
     case (carrier)
-      9'd0: position = 9'd29;
-      9'd1: position = 9'd202;
-      9'd2: position = 9'd375;
-      9'd3: position = 9'd164;
-      9'd4: position = 9'd337;
-      9'd5: position = 9'd126;
-      9'd6: position = 9'd299;
-      9'd7: position = 9'd88;
-      9'd8: position = 9'd261;
-      9'd9: position = 9'd50;
-      9'd10: position = 9'd223;
-      9'd11: position = 9'd12;
-      9'd12: position = 9'd185;
-      9'd13: position = 9'd358;
-      9'd14: position = 9'd147;
-      9'd15: position = 9'd320;
-      9'd16: position = 9'd109;
-      9'd17: position = 9'd282;
-      9'd18: position = 9'd71;
-      9'd19: position = 9'd244;
-      9'd20: position = 9'd33;
-      9'd21: position = 9'd206;
-      9'd22: position = 9'd379;
-      9'd23: position = 9'd168;
-      9'd24: position = 9'd341;
-      9'd25: position = 9'd130;
-      9'd26: position = 9'd303;
-      9'd27: position = 9'd92;
-      9'd28: position = 9'd265;
-      9'd29: position = 9'd54;
-      9'd30: position = 9'd227;
-      9'd31: position = 9'd16;
-      9'd32: position = 9'd189;
-      9'd33: position = 9'd362;
-      9'd34: position = 9'd151;
-      9'd35: position = 9'd324;
-      9'd36: position = 9'd113;
-      9'd37: position = 9'd286;
-      9'd38: position = 9'd75;
-      9'd39: position = 9'd248;
-      9'd40: position = 9'd37;
-      9'd41: position = 9'd210;
-      9'd42: position = 9'd383;
-      9'd43: position = 9'd172;
-      9'd44: position = 9'd345;
-      9'd45: position = 9'd134;
-      9'd46: position = 9'd307;
-      9'd47: position = 9'd96;
-      9'd48: position = 9'd269;
-      9'd49: position = 9'd58;
-      9'd50: position = 9'd231;
-      9'd51: position = 9'd20;
-      9'd52: position = 9'd193;
-      9'd53: position = 9'd366;
-      9'd54: position = 9'd155;
-      9'd55: position = 9'd328;
-      9'd56: position = 9'd117;
-      9'd57: position = 9'd290;
-      9'd58: position = 9'd79;
-      9'd59: position = 9'd252;
-      9'd60: position = 9'd41;
-      9'd61: position = 9'd214;
-      9'd62: position = 9'd3;
-      9'd63: position = 9'd176;
-      9'd64: position = 9'd349;
-      9'd65: position = 9'd138;
-      9'd66: position = 9'd311;
-      9'd67: position = 9'd100;
-      9'd68: position = 9'd273;
-      9'd69: position = 9'd62;
-      9'd70: position = 9'd235;
-      9'd71: position = 9'd24;
-      9'd72: position = 9'd197;
-      9'd73: position = 9'd370;
-      9'd74: position = 9'd159;
-      9'd75: position = 9'd332;
-      9'd76: position = 9'd121;
-      9'd77: position = 9'd294;
-      9'd78: position = 9'd83;
-      9'd79: position = 9'd256;
-      9'd80: position = 9'd45;
-      9'd81: position = 9'd218;
-      9'd82: position = 9'd7;
-      9'd83: position = 9'd180;
-      9'd84: position = 9'd353;
-      9'd85: position = 9'd142;
-      9'd86: position = 9'd315;
-      9'd87: position = 9'd104;
-      9'd88: position = 9'd277;
-      9'd89: position = 9'd66;
-      9'd90: position = 9'd239;
-      9'd91: position = 9'd28;
-      9'd92: position = 9'd201;
-      9'd93: position = 9'd374;
-      9'd94: position = 9'd163;
-      9'd95: position = 9'd336;
-      9'd96: position = 9'd125;
-      9'd97: position = 9'd298;
-      9'd98: position = 9'd87;
-      9'd99: position = 9'd260;
-      9'd100: position = 9'd49;
-      9'd101: position = 9'd222;
-      9'd102: position = 9'd11;
-      9'd103: position = 9'd184;
-      9'd104: position = 9'd357;
-      9'd105: position = 9'd146;
-      9'd106: position = 9'd319;
-      9'd107: position = 9'd108;
-      9'd108: position = 9'd281;
-      9'd109: position = 9'd70;
-      9'd110: position = 9'd243;
-      9'd111: position = 9'd32;
-      9'd112: position = 9'd205;
-      9'd113: position = 9'd378;
-      9'd114: position = 9'd167;
-      9'd115: position = 9'd340;
-      9'd116: position = 9'd129;
-      9'd117: position = 9'd302;
-      9'd118: position = 9'd91;
-      9'd119: position = 9'd264;
-      9'd120: position = 9'd53;
-      9'd121: position = 9'd226;
-      9'd122: position = 9'd15;
-      9'd123: position = 9'd188;
-      9'd124: position = 9'd361;
-      9'd125: position = 9'd150;
-      9'd126: position = 9'd323;
-      9'd127: position = 9'd112;
-      9'd128: position = 9'd285;
-      9'd129: position = 9'd74;
-      9'd130: position = 9'd247;
-      9'd131: position = 9'd36;
-      9'd132: position = 9'd209;
-      9'd133: position = 9'd382;
-      9'd134: position = 9'd171;
-      9'd135: position = 9'd344;
-      9'd136: position = 9'd133;
-      9'd137: position = 9'd306;
-      9'd138: position = 9'd95;
-      9'd139: position = 9'd268;
-      9'd140: position = 9'd57;
-      9'd141: position = 9'd230;
-      9'd142: position = 9'd19;
-      9'd143: position = 9'd192;
-      9'd144: position = 9'd365;
-      9'd145: position = 9'd154;
-      9'd146: position = 9'd327;
-      9'd147: position = 9'd116;
-      9'd148: position = 9'd289;
-      9'd149: position = 9'd78;
-      9'd150: position = 9'd251;
-      9'd151: position = 9'd40;
-      9'd152: position = 9'd213;
-      9'd153: position = 9'd2;
-      9'd154: position = 9'd175;
-      9'd155: position = 9'd348;
-      9'd156: position = 9'd137;
-      9'd157: position = 9'd310;
-      9'd158: position = 9'd99;
-      9'd159: position = 9'd272;
-      9'd160: position = 9'd61;
-      9'd161: position = 9'd234;
-      9'd162: position = 9'd23;
-      9'd163: position = 9'd196;
-      9'd164: position = 9'd369;
-      9'd165: position = 9'd158;
-      9'd166: position = 9'd331;
-      9'd167: position = 9'd120;
-      9'd168: position = 9'd293;
-      9'd169: position = 9'd82;
-      9'd170: position = 9'd255;
-      9'd171: position = 9'd44;
-      9'd172: position = 9'd217;
-      9'd173: position = 9'd6;
-      9'd174: position = 9'd179;
-      9'd175: position = 9'd352;
-      9'd176: position = 9'd141;
-      9'd177: position = 9'd314;
-      9'd178: position = 9'd103;
-      9'd179: position = 9'd276;
-      9'd180: position = 9'd65;
-      9'd181: position = 9'd238;
-      9'd182: position = 9'd27;
-      9'd183: position = 9'd200;
-      9'd184: position = 9'd373;
-      9'd185: position = 9'd162;
-      9'd186: position = 9'd335;
-      9'd187: position = 9'd124;
-      9'd188: position = 9'd297;
-      9'd189: position = 9'd86;
-      9'd190: position = 9'd259;
-      9'd191: position = 9'd48;
-      9'd192: position = 9'd221;
-      9'd193: position = 9'd10;
-      9'd194: position = 9'd183;
-      9'd195: position = 9'd356;
-      9'd196: position = 9'd145;
-      9'd197: position = 9'd318;
-      9'd198: position = 9'd107;
-      9'd199: position = 9'd280;
-      9'd200: position = 9'd69;
-      9'd201: position = 9'd242;
-      9'd202: position = 9'd31;
-      9'd203: position = 9'd204;
-      9'd204: position = 9'd377;
-      9'd205: position = 9'd166;
-      9'd206: position = 9'd339;
-      9'd207: position = 9'd128;
-      9'd208: position = 9'd301;
-      9'd209: position = 9'd90;
-      9'd210: position = 9'd263;
-      9'd211: position = 9'd52;
-      9'd212: position = 9'd225;
-      9'd213: position = 9'd14;
-      9'd214: position = 9'd187;
-      9'd215: position = 9'd360;
-      9'd216: position = 9'd149;
-      9'd217: position = 9'd322;
-      9'd218: position = 9'd111;
-      9'd219: position = 9'd284;
-      9'd220: position = 9'd73;
-      9'd221: position = 9'd246;
-      9'd222: position = 9'd35;
-      9'd223: position = 9'd208;
-      9'd224: position = 9'd381;
-      9'd225: position = 9'd170;
-      9'd226: position = 9'd343;
-      9'd227: position = 9'd132;
-      9'd228: position = 9'd305;
-      9'd229: position = 9'd94;
-      9'd230: position = 9'd267;
-      9'd231: position = 9'd56;
-      9'd232: position = 9'd229;
-      9'd233: position = 9'd18;
-      9'd234: position = 9'd191;
-      9'd235: position = 9'd364;
-      9'd236: position = 9'd153;
-      9'd237: position = 9'd326;
-      9'd238: position = 9'd115;
-      9'd239: position = 9'd288;
-      9'd240: position = 9'd77;
-      9'd241: position = 9'd250;
-      9'd242: position = 9'd39;
-      9'd243: position = 9'd212;
-      9'd244: position = 9'd1;
-      9'd245: position = 9'd174;
-      9'd246: position = 9'd347;
-      9'd247: position = 9'd136;
-      9'd248: position = 9'd309;
-      9'd249: position = 9'd98;
-      9'd250: position = 9'd271;
-      9'd251: position = 9'd60;
-      9'd252: position = 9'd233;
-      9'd253: position = 9'd22;
-      9'd254: position = 9'd195;
-      9'd255: position = 9'd368;
-      9'd256: position = 9'd157;
-      9'd257: position = 9'd330;
-      9'd258: position = 9'd119;
-      9'd259: position = 9'd292;
-      9'd260: position = 9'd81;
-      9'd261: position = 9'd254;
-      9'd262: position = 9'd43;
-      9'd263: position = 9'd216;
-      9'd264: position = 9'd5;
-      9'd265: position = 9'd178;
-      9'd266: position = 9'd351;
-      9'd267: position = 9'd140;
-      9'd268: position = 9'd313;
-      9'd269: position = 9'd102;
-      9'd270: position = 9'd275;
-      9'd271: position = 9'd64;
-      9'd272: position = 9'd237;
-      9'd273: position = 9'd26;
-      9'd274: position = 9'd199;
-      9'd275: position = 9'd372;
-      9'd276: position = 9'd161;
-      9'd277: position = 9'd334;
-      9'd278: position = 9'd123;
-      9'd279: position = 9'd296;
-      9'd280: position = 9'd85;
-      9'd281: position = 9'd258;
-      9'd282: position = 9'd47;
-      9'd283: position = 9'd220;
-      9'd284: position = 9'd9;
-      9'd285: position = 9'd182;
-      9'd286: position = 9'd355;
-      9'd287: position = 9'd144;
-      9'd288: position = 9'd317;
-      9'd289: position = 9'd106;
-      9'd290: position = 9'd279;
-      9'd291: position = 9'd68;
-      9'd292: position = 9'd241;
-      9'd293: position = 9'd30;
-      9'd294: position = 9'd203;
-      9'd295: position = 9'd376;
-      9'd296: position = 9'd165;
-      9'd297: position = 9'd338;
-      9'd298: position = 9'd127;
-      9'd299: position = 9'd300;
-      9'd300: position = 9'd89;
-      9'd301: position = 9'd262;
-      9'd302: position = 9'd51;
-      9'd303: position = 9'd224;
-      9'd304: position = 9'd13;
-      9'd305: position = 9'd186;
-      9'd306: position = 9'd359;
-      9'd307: position = 9'd148;
-      9'd308: position = 9'd321;
-      9'd309: position = 9'd110;
-      9'd310: position = 9'd283;
-      9'd311: position = 9'd72;
-      9'd312: position = 9'd245;
-      9'd313: position = 9'd34;
-      9'd314: position = 9'd207;
-      9'd315: position = 9'd380;
-      9'd316: position = 9'd169;
-      9'd317: position = 9'd342;
-      9'd318: position = 9'd131;
-      9'd319: position = 9'd304;
-      9'd320: position = 9'd93;
-      9'd321: position = 9'd266;
-      9'd322: position = 9'd55;
-      9'd323: position = 9'd228;
-      9'd324: position = 9'd17;
-      9'd325: position = 9'd190;
-      9'd326: position = 9'd363;
-      9'd327: position = 9'd152;
-      9'd328: position = 9'd325;
-      9'd329: position = 9'd114;
-      9'd330: position = 9'd287;
-      9'd331: position = 9'd76;
-      9'd332: position = 9'd249;
-      9'd333: position = 9'd38;
-      9'd334: position = 9'd211;
-      9'd335: position = 9'd0;
-      9'd336: position = 9'd173;
-      9'd337: position = 9'd346;
-      9'd338: position = 9'd135;
-      9'd339: position = 9'd308;
-      9'd340: position = 9'd97;
-      9'd341: position = 9'd270;
-      9'd342: position = 9'd59;
-      9'd343: position = 9'd232;
-      9'd344: position = 9'd21;
-      9'd345: position = 9'd194;
-      9'd346: position = 9'd367;
-      9'd347: position = 9'd156;
-      9'd348: position = 9'd329;
-      9'd349: position = 9'd118;
-      9'd350: position = 9'd291;
-      9'd351: position = 9'd80;
-      9'd352: position = 9'd253;
-      9'd353: position = 9'd42;
-      9'd354: position = 9'd215;
-      9'd355: position = 9'd4;
-      9'd356: position = 9'd177;
-      9'd357: position = 9'd350;
-      9'd358: position = 9'd139;
-      9'd359: position = 9'd312;
-      9'd360: position = 9'd101;
-      9'd361: position = 9'd274;
-      9'd362: position = 9'd63;
-      9'd363: position = 9'd236;
-      9'd364: position = 9'd25;
-      9'd365: position = 9'd198;
-      9'd366: position = 9'd371;
-      9'd367: position = 9'd160;
-      9'd368: position = 9'd333;
-      9'd369: position = 9'd122;
-      9'd370: position = 9'd295;
-      9'd371: position = 9'd84;
-      9'd372: position = 9'd257;
-      9'd373: position = 9'd46;
-      9'd374: position = 9'd219;
-      9'd375: position = 9'd8;
-      9'd376: position = 9'd181;
-      9'd377: position = 9'd354;
-      9'd378: position = 9'd143;
-      9'd379: position = 9'd316;
-      9'd380: position = 9'd105;
-      9'd381: position = 9'd278;
-      9'd382: position = 9'd67;
-      9'd383: position = 9'd240;
+      9'd0: position = 9'd62;
+      9'd1: position = 9'd13;
+      9'd2: position = 9'd371;
+      9'd3: position = 9'd11;
+      9'd4: position = 9'd285;
+      9'd5: position = 9'd336;
+      9'd6: position = 9'd365;
+      9'd7: position = 9'd220;
+      9'd8: position = 9'd226;
+      9'd9: position = 9'd92;
+      9'd10: position = 9'd56;
+      9'd11: position = 9'd46;
+      9'd12: position = 9'd120;
+      9'd13: position = 9'd175;
+      9'd14: position = 9'd298;
+      9'd15: position = 9'd352;
+      9'd16: position = 9'd172;
+      9'd17: position = 9'd235;
+      9'd18: position = 9'd53;
+      9'd19: position = 9'd164;
+      9'd20: position = 9'd368;
+      9'd21: position = 9'd187;
+      9'd22: position = 9'd125;
+      9'd23: position = 9'd82;
+      9'd24: position = 9'd5;
+      9'd25: position = 9'd45;
+      9'd26: position = 9'd173;
+      9'd27: position = 9'd258;
+      9'd28: position = 9'd135;
+      9'd29: position = 9'd182;
+      9'd30: position = 9'd141;
+      9'd31: position = 9'd273;
+      9'd32: position = 9'd126;
+      9'd33: position = 9'd264;
+      9'd34: position = 9'd286;
+      9'd35: position = 9'd88;
+      9'd36: position = 9'd233;
+      9'd37: position = 9'd61;
+      9'd38: position = 9'd249;
+      9'd39: position = 9'd367;
+      9'd40: position = 9'd310;
+      9'd41: position = 9'd179;
+      9'd42: position = 9'd155;
+      9'd43: position = 9'd57;
+      9'd44: position = 9'd123;
+      9'd45: position = 9'd208;
+      9'd46: position = 9'd14;
+      9'd47: position = 9'd227;
+      9'd48: position = 9'd100;
+      9'd49: position = 9'd311;
+      9'd50: position = 9'd205;
+      9'd51: position = 9'd79;
+      9'd52: position = 9'd184;
+      9'd53: position = 9'd185;
+      9'd54: position = 9'd328;
+      9'd55: position = 9'd77;
+      9'd56: position = 9'd115;
+      9'd57: position = 9'd277;
+      9'd58: position = 9'd112;
+      9'd59: position = 9'd20;
+      9'd60: position = 9'd199;
+      9'd61: position = 9'd178;
+      9'd62: position = 9'd143;
+      9'd63: position = 9'd152;
+      9'd64: position = 9'd215;
+      9'd65: position = 9'd204;
+      9'd66: position = 9'd139;
+      9'd67: position = 9'd234;
+      9'd68: position = 9'd358;
+      9'd69: position = 9'd192;
+      9'd70: position = 9'd309;
+      9'd71: position = 9'd183;
+      9'd72: position = 9'd81;
+      9'd73: position = 9'd129;
+      9'd74: position = 9'd256;
+      9'd75: position = 9'd314;
+      9'd76: position = 9'd101;
+      9'd77: position = 9'd43;
+      9'd78: position = 9'd97;
+      9'd79: position = 9'd324;
+      9'd80: position = 9'd142;
+      9'd81: position = 9'd157;
+      9'd82: position = 9'd90;
+      9'd83: position = 9'd214;
+      9'd84: position = 9'd102;
+      9'd85: position = 9'd29;
+      9'd86: position = 9'd303;
+      9'd87: position = 9'd363;
+      9'd88: position = 9'd261;
+      9'd89: position = 9'd31;
+      9'd90: position = 9'd22;
+      9'd91: position = 9'd52;
+      9'd92: position = 9'd305;
+      9'd93: position = 9'd301;
+      9'd94: position = 9'd293;
+      9'd95: position = 9'd177;
+      9'd96: position = 9'd116;
+      9'd97: position = 9'd296;
+      9'd98: position = 9'd85;
+      9'd99: position = 9'd196;
+      9'd100: position = 9'd191;
+      9'd101: position = 9'd114;
+      9'd102: position = 9'd58;
+      9'd103: position = 9'd198;
+      9'd104: position = 9'd16;
+      9'd105: position = 9'd167;
+      9'd106: position = 9'd145;
+      9'd107: position = 9'd119;
+      9'd108: position = 9'd245;
+      9'd109: position = 9'd113;
+      9'd110: position = 9'd295;
+      9'd111: position = 9'd193;
+      9'd112: position = 9'd232;
+      9'd113: position = 9'd17;
+      9'd114: position = 9'd108;
+      9'd115: position = 9'd283;
+      9'd116: position = 9'd246;
+      9'd117: position = 9'd64;
+      9'd118: position = 9'd237;
+      9'd119: position = 9'd189;
+      9'd120: position = 9'd128;
+      9'd121: position = 9'd373;
+      9'd122: position = 9'd302;
+      9'd123: position = 9'd320;
+      9'd124: position = 9'd239;
+      9'd125: position = 9'd335;
+      9'd126: position = 9'd356;
+      9'd127: position = 9'd39;
+      9'd128: position = 9'd347;
+      9'd129: position = 9'd351;
+      9'd130: position = 9'd73;
+      9'd131: position = 9'd158;
+      9'd132: position = 9'd276;
+      9'd133: position = 9'd243;
+      9'd134: position = 9'd99;
+      9'd135: position = 9'd38;
+      9'd136: position = 9'd287;
+      9'd137: position = 9'd3;
+      9'd138: position = 9'd330;
+      9'd139: position = 9'd153;
+      9'd140: position = 9'd315;
+      9'd141: position = 9'd117;
+      9'd142: position = 9'd289;
+      9'd143: position = 9'd213;
+      9'd144: position = 9'd210;
+      9'd145: position = 9'd149;
+      9'd146: position = 9'd383;
+      9'd147: position = 9'd337;
+      9'd148: position = 9'd339;
+      9'd149: position = 9'd151;
+      9'd150: position = 9'd241;
+      9'd151: position = 9'd321;
+      9'd152: position = 9'd217;
+      9'd153: position = 9'd30;
+      9'd154: position = 9'd334;
+      9'd155: position = 9'd161;
+      9'd156: position = 9'd322;
+      9'd157: position = 9'd49;
+      9'd158: position = 9'd176;
+      9'd159: position = 9'd359;
+      9'd160: position = 9'd12;
+      9'd161: position = 9'd346;
+      9'd162: position = 9'd60;
+      9'd163: position = 9'd28;
+      9'd164: position = 9'd229;
+      9'd165: position = 9'd265;
+      9'd166: position = 9'd288;
+      9'd167: position = 9'd225;
+      9'd168: position = 9'd382;
+      9'd169: position = 9'd59;
+      9'd170: position = 9'd181;
+      9'd171: position = 9'd170;
+      9'd172: position = 9'd319;
+      9'd173: position = 9'd341;
+      9'd174: position = 9'd86;
+      9'd175: position = 9'd251;
+      9'd176: position = 9'd133;
+      9'd177: position = 9'd344;
+      9'd178: position = 9'd361;
+      9'd179: position = 9'd109;
+      9'd180: position = 9'd44;
+      9'd181: position = 9'd369;
+      9'd182: position = 9'd268;
+      9'd183: position = 9'd257;
+      9'd184: position = 9'd323;
+      9'd185: position = 9'd55;
+      9'd186: position = 9'd317;
+      9'd187: position = 9'd381;
+      9'd188: position = 9'd121;
+      9'd189: position = 9'd360;
+      9'd190: position = 9'd260;
+      9'd191: position = 9'd275;
+      9'd192: position = 9'd190;
+      9'd193: position = 9'd19;
+      9'd194: position = 9'd63;
+      9'd195: position = 9'd18;
+      9'd196: position = 9'd248;
+      9'd197: position = 9'd9;
+      9'd198: position = 9'd240;
+      9'd199: position = 9'd211;
+      9'd200: position = 9'd150;
+      9'd201: position = 9'd230;
+      9'd202: position = 9'd332;
+      9'd203: position = 9'd231;
+      9'd204: position = 9'd71;
+      9'd205: position = 9'd255;
+      9'd206: position = 9'd350;
+      9'd207: position = 9'd355;
+      9'd208: position = 9'd83;
+      9'd209: position = 9'd87;
+      9'd210: position = 9'd154;
+      9'd211: position = 9'd218;
+      9'd212: position = 9'd138;
+      9'd213: position = 9'd269;
+      9'd214: position = 9'd348;
+      9'd215: position = 9'd130;
+      9'd216: position = 9'd160;
+      9'd217: position = 9'd278;
+      9'd218: position = 9'd377;
+      9'd219: position = 9'd216;
+      9'd220: position = 9'd236;
+      9'd221: position = 9'd308;
+      9'd222: position = 9'd223;
+      9'd223: position = 9'd254;
+      9'd224: position = 9'd25;
+      9'd225: position = 9'd98;
+      9'd226: position = 9'd300;
+      9'd227: position = 9'd201;
+      9'd228: position = 9'd137;
+      9'd229: position = 9'd219;
+      9'd230: position = 9'd36;
+      9'd231: position = 9'd325;
+      9'd232: position = 9'd124;
+      9'd233: position = 9'd66;
+      9'd234: position = 9'd353;
+      9'd235: position = 9'd169;
+      9'd236: position = 9'd21;
+      9'd237: position = 9'd35;
+      9'd238: position = 9'd107;
+      9'd239: position = 9'd50;
+      9'd240: position = 9'd106;
+      9'd241: position = 9'd333;
+      9'd242: position = 9'd326;
+      9'd243: position = 9'd262;
+      9'd244: position = 9'd252;
+      9'd245: position = 9'd271;
+      9'd246: position = 9'd263;
+      9'd247: position = 9'd372;
+      9'd248: position = 9'd136;
+      9'd249: position = 9'd0;
+      9'd250: position = 9'd366;
+      9'd251: position = 9'd206;
+      9'd252: position = 9'd159;
+      9'd253: position = 9'd122;
+      9'd254: position = 9'd188;
+      9'd255: position = 9'd6;
+      9'd256: position = 9'd284;
+      9'd257: position = 9'd96;
+      9'd258: position = 9'd26;
+      9'd259: position = 9'd200;
+      9'd260: position = 9'd197;
+      9'd261: position = 9'd186;
+      9'd262: position = 9'd345;
+      9'd263: position = 9'd340;
+      9'd264: position = 9'd349;
+      9'd265: position = 9'd103;
+      9'd266: position = 9'd84;
+      9'd267: position = 9'd228;
+      9'd268: position = 9'd212;
+      9'd269: position = 9'd2;
+      9'd270: position = 9'd67;
+      9'd271: position = 9'd318;
+      9'd272: position = 9'd1;
+      9'd273: position = 9'd74;
+      9'd274: position = 9'd342;
+      9'd275: position = 9'd166;
+      9'd276: position = 9'd194;
+      9'd277: position = 9'd33;
+      9'd278: position = 9'd68;
+      9'd279: position = 9'd267;
+      9'd280: position = 9'd111;
+      9'd281: position = 9'd118;
+      9'd282: position = 9'd140;
+      9'd283: position = 9'd195;
+      9'd284: position = 9'd105;
+      9'd285: position = 9'd202;
+      9'd286: position = 9'd291;
+      9'd287: position = 9'd259;
+      9'd288: position = 9'd23;
+      9'd289: position = 9'd171;
+      9'd290: position = 9'd65;
+      9'd291: position = 9'd281;
+      9'd292: position = 9'd24;
+      9'd293: position = 9'd165;
+      9'd294: position = 9'd8;
+      9'd295: position = 9'd94;
+      9'd296: position = 9'd222;
+      9'd297: position = 9'd331;
+      9'd298: position = 9'd34;
+      9'd299: position = 9'd238;
+      9'd300: position = 9'd364;
+      9'd301: position = 9'd376;
+      9'd302: position = 9'd266;
+      9'd303: position = 9'd89;
+      9'd304: position = 9'd80;
+      9'd305: position = 9'd253;
+      9'd306: position = 9'd163;
+      9'd307: position = 9'd280;
+      9'd308: position = 9'd247;
+      9'd309: position = 9'd4;
+      9'd310: position = 9'd362;
+      9'd311: position = 9'd379;
+      9'd312: position = 9'd290;
+      9'd313: position = 9'd279;
+      9'd314: position = 9'd54;
+      9'd315: position = 9'd78;
+      9'd316: position = 9'd180;
+      9'd317: position = 9'd72;
+      9'd318: position = 9'd316;
+      9'd319: position = 9'd282;
+      9'd320: position = 9'd131;
+      9'd321: position = 9'd207;
+      9'd322: position = 9'd343;
+      9'd323: position = 9'd370;
+      9'd324: position = 9'd306;
+      9'd325: position = 9'd221;
+      9'd326: position = 9'd132;
+      9'd327: position = 9'd7;
+      9'd328: position = 9'd148;
+      9'd329: position = 9'd299;
+      9'd330: position = 9'd168;
+      9'd331: position = 9'd224;
+      9'd332: position = 9'd48;
+      9'd333: position = 9'd47;
+      9'd334: position = 9'd357;
+      9'd335: position = 9'd313;
+      9'd336: position = 9'd75;
+      9'd337: position = 9'd104;
+      9'd338: position = 9'd70;
+      9'd339: position = 9'd147;
+      9'd340: position = 9'd40;
+      9'd341: position = 9'd110;
+      9'd342: position = 9'd374;
+      9'd343: position = 9'd69;
+      9'd344: position = 9'd146;
+      9'd345: position = 9'd37;
+      9'd346: position = 9'd375;
+      9'd347: position = 9'd354;
+      9'd348: position = 9'd174;
+      9'd349: position = 9'd41;
+      9'd350: position = 9'd32;
+      9'd351: position = 9'd304;
+      9'd352: position = 9'd307;
+      9'd353: position = 9'd312;
+      9'd354: position = 9'd15;
+      9'd355: position = 9'd272;
+      9'd356: position = 9'd134;
+      9'd357: position = 9'd242;
+      9'd358: position = 9'd203;
+      9'd359: position = 9'd209;
+      9'd360: position = 9'd380;
+      9'd361: position = 9'd162;
+      9'd362: position = 9'd297;
+      9'd363: position = 9'd327;
+      9'd364: position = 9'd10;
+      9'd365: position = 9'd93;
+      9'd366: position = 9'd42;
+      9'd367: position = 9'd250;
+      9'd368: position = 9'd156;
+      9'd369: position = 9'd338;
+      9'd370: position = 9'd292;
+      9'd371: position = 9'd144;
+      9'd372: position = 9'd378;
+      9'd373: position = 9'd294;
+      9'd374: position = 9'd329;
+      9'd375: position = 9'd127;
+      9'd376: position = 9'd270;
+      9'd377: position = 9'd76;
+      9'd378: position = 9'd95;
+      9'd379: position = 9'd91;
+      9'd380: position = 9'd244;
+      9'd381: position = 9'd274;
+      9'd382: position = 9'd27;
+      9'd383: position = 9'd51;
       default: position = 9'd0;
     endcase
   end
--- a/tb/wellfleet_fec_tb.sv
+++ b/tb/wellfleet_fec_tb.sv
@@ -721,15 +721,18 @@
   int case_corrected = -1;
   int case_delivered = -1;
 
+  // Folder of the case files, from the project's root
+  string case_dir = "tests/cases/";
+
   // Read a case's settings
   task automatic load_settings(input string name);
     int file;
     int count;
     string key;
     int value;
-    file = $fopen({"tests/cases/", name, ".cfg"}, "r");
+    file = $fopen({case_dir, name, ".cfg"}, "r");
     if (file == 0) begin
-      fail($sformatf("cannot open tests/cases/%s.cfg", name));
+      fail($sformatf("cannot open %s%s.cfg", case_dir, name));
     end
     case_errored = -1;
     case_corrected = -1;
@@ -754,7 +757,7 @@
     end
     $fclose(file);
     if (case_symbols <= 0) begin
-      fail($sformatf("tests/cases/%s.cfg gives no symbol count", name));
+      fail($sformatf("%s%s.cfg gives no symbol count", case_dir, name));
     end
   endtask
 
@@ -763,13 +766,13 @@
     for (int index = first_cell; index < CELL_CAPACITY; index++) begin
       cell_store[index] = '1;
     end
-    $readmemh({"tests/cases/", name, ".cells"}, cell_store, first_cell);
+    $readmemh({case_dir, name, ".cells"}, cell_store, first_cell);
     count = 0;
     while (first_cell + count < CELL_CAPACITY && cell_store[first_cell + count] !== '1) begin
       count = count + 1;
     end
     if (count != case_symbols * CELLS_PER_SYMBOL) begin
-      fail($sformatf("tests/cases/%s.cells holds %0d cells, not %0d symbols", name, count, case_symbols));
+      fail($sformatf("%s%s.cells holds %0d cells, not %0d symbols", case_dir, name, count, case_symbols));
     end
   endtask
 
@@ -781,13 +784,13 @@
     for (int index = first_byte; index < BYTE_CAPACITY; index++) begin
       packet_store[index] = '1;
     end
-    $readmemh({"tests/cases/", name, ".packets"}, packet_store, first_byte);
+    $readmemh({case_dir, name, ".packets"}, packet_store, first_byte);
     count = 0;
     while (first_byte + count < BYTE_CAPACITY && packet_store[first_byte + count] !== '1) begin
       count = count + 1;
     end
     if (count == 0 || count % PACKET_BYTES != 0) begin
-      fail($sformatf("tests/cases/%s.packets holds %0d bytes, not whole packets", name, count));
+      fail($sformatf("%s%s.packets holds %0d bytes, not whole packets", case_dir, name, count));
     end
     segment_first[segment_count] = first_byte / PACKET_BYTES;
     segment_end[segment_count] = (first_byte + count) / PACKET_BYTES;
@@ -870,7 +873,7 @@
     load_cells(name, 0, cells);
     load_packets(name);
     if (case_delivered <= 0 || case_errored < 0 || case_corrected < 0) begin
-      fail($sformatf("tests/cases/%s.cfg lacks the delivered, errored or corrected figure", name));
+      fail($sformatf("%s%s.cfg lacks the delivered, errored or corrected figure", case_dir, name));
     end
     note($sformatf("case %s: modulation %0d, rate %0d, interleave %0d, %0d symbols, %0d packets expected", name,
                    case_modulation, case_rate, case_interleave, cells / CELLS_PER_SYMBOL, case_delivered));
@@ -1860,12 +1863,25 @@
     if (cycles_per_bit > limit) begin
       fail($sformatf("%0.4f cycles a decoded bit, above %0.1f", cycles_per_bit, limit));
     end
+
+    // Check the packets delivered so far against the case
+    note($sformatf("%0d packets delivered, %0d correct in order, %0d errored", packets_delivered, packets_good,
+                   packets_errored));
+    if (packets_errored > case_errored) begin
+      fail($sformatf("%0d errored packets, at most %0d expected", packets_errored, case_errored));
+    end
+    if (packets_good != packets_delivered - packets_errored) begin
+      fail($sformatf("%0d correct packets of %0d unflagged", packets_good, packets_delivered - packets_errored));
+    end
   endtask
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "";
     end
+    if ($value$plusargs("cases=%s", case_dir)) begin
+      case_dir = {case_dir, "/"};
+    end
     start_up();
     note($sformatf("run %s, clk period %0.3f ns", test_name, period_ns));
     case (test_name)
--- a/tests/units/freq_deint_tb.sv
+++ b/tests/units/freq_deint_tb.sv
@@ -66,9 +66,10 @@
     .input_idle   (input_idle)
   );
 
-  // Reference table from the lookup module
+  // Lookup module beside the model's table
   logic [8:0] table_carrier = '0;
   logic [8:0] table_position;
+  logic [8:0] model_table [384];
   int position_of [384];
 
   carrier_position u_table (
@@ -325,9 +326,19 @@
     sending <= #1 1'b1;
   endtask
 
+  task automatic check_entry(input int carrier, input int position);
+    table_carrier = 9'(carrier);
+    #1;
+    if (table_position !== 9'(position)) begin
+      fail($sformatf("carrier %0d: lookup gives position %0d, the standard's table %0d", carrier, table_position, position));
+    end
+  endtask
+
   initial begin
     int seed;
     int wait_cycles;
+    int lookups_checked;
+    string table_file;
 
     // Assert reset with an edge so that every flop clears
     rst_n = 1'b0;
@@ -337,12 +348,33 @@
     void'($urandom(seed));
     $display("freq_deint_tb: seed %0d", seed);
 
+    // Check every lookup against the model's table
+    if (!$value$plusargs("table=%s", table_file)) begin
+      table_file = "tests/cases/carrier_table.hex";
+    end
+    model_table[383] = 'x;
+    $readmemh(table_file, model_table);
+    if ($isunknown(model_table[383])) begin
+      fail($sformatf("%s does not hold 384 positions", table_file));
+    end
     for (int carrier = 0; carrier < 384; carrier++) begin
       table_carrier = 9'(carrier);
       #1;
-      position_of[carrier] = int'(table_position);
+      position_of[carrier] = int'(model_table[carrier]);
+      if (table_position !== model_table[carrier]) begin
+        fail($sformatf("carrier %0d: lookup gives position %0d, model %0d", carrier, table_position, model_table[carrier]));
+      end else begin
+        lookups_checked++;
+      end
     end
 
+    // Check the entries that the standard's table names
+    check_entry(0, 62);
+    check_entry(1, 13);
+    check_entry(2, 371);
+    check_entry(383, 51);
+    $display("freq_deint_tb: %0d lookups match the model, entries 0, 1, 2 and 383 checked by value", lookups_checked);
+
     repeat (3) @(posedge clk);
     if (cell_ready !== 1'b0) begin
       fail("cell_ready during reset");
@@ -406,7 +438,7 @@
 
     $display("freq_deint_tb: %0d stray cells discarded, %0d bursts restarted by cell_first", junk_taken, bursts_restarted);
     $display("freq_deint_tb: %0d words checked, %0d errors", words_checked, errors);
-    if (errors == 0 && words_checked > 0) begin
+    if (errors == 0 && words_checked > 0 && lookups_checked == 384) begin
       $display("freq_deint_tb: PASS");
     end else begin
       $display("freq_deint_tb: FAIL");
