diff --git a/design.json b/design.json
index ca5a1c9..80c2422 100644
--- a/design.json
+++ b/design.json
@@ -46,7 +46,8 @@
       "+case=regs",
       "+case=resets +seed=2",
       "+case=saturate",
-      "+case=groups +seed=3"
+      "+case=groups +seed=3",
+      "+case=sticky"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/pimc_tb.sv b/tb/pimc_tb.sv
index f0e4a4e..13b194d 100644
--- a/tb/pimc_tb.sv
+++ b/tb/pimc_tb.sv
@@ -29,9 +29,14 @@ module pimc_tb;
   localparam logic [11:0] ADDR_MU          = 12'h005;
   localparam logic [31:0] RESET_MU         = 32'h8;
   localparam logic [11:0] ADDR_GROUP_FORCE = 12'h00A;
+  localparam logic [11:0] ADDR_BR_CONTROL  = 12'h040;
+  localparam logic [11:0] ADDR_BR_STATUS   = 12'h044;
   localparam logic [11:0] ADDR_SELECTION   = 12'h046;
+  localparam logic [11:0] ADDR_LANE0       = 12'h050;
   localparam logic [11:0] BRANCH_STRIDE    = 12'h040;
   localparam logic [11:0] ADDR_SP0         = 12'h400;
+  localparam logic [11:0] ADDR_CK0         = 12'hC00;
+  localparam logic [11:0] CK_STRIDE        = 12'h200;
 
   // ===========================================================================
   // Ports
@@ -1683,6 +1688,155 @@ module pimc_tb;
     settle();
   endtask
 
+  // ===========================================================================
+  // Residual saturated flag at the access cycle
+  // ===========================================================================
+  // A request taken by the reg_clk edge after clk edge c is performed in the
+  // cycle that ends at clk edge c + 5, and the residual of a sample accepted
+  // at edge A is formed in the cycle that ends at A + 14, so the two meet at
+  // c - A = 9. Each trial starts at a reg_clk edge near the middle of a clk
+  // cycle and presents the access to the sixth reg_clk edge after it, close
+  // to 27 clk cycles later, so one more cycle of delay before the samples
+  // lowers c - A by exactly one.
+  localparam int          FLAG_SAME   = 9;
+  localparam int          FLAG_SPREAD = 2;
+  localparam int          FLAG_EDGES  = 6;
+  localparam int          FLAG_DELAY  = 5;
+  localparam logic [63:0] TX0_FULL    = 64'h0000_0000_0000_7FFF;
+
+  task automatic read_flags(string context_text);
+    logic [31:0] value;
+    for (int branch = 0; branch < 2; branch++) begin
+      register_read(ADDR_BR_STATUS + BRANCH_STRIDE * 12'(branch), value);
+      reads_checked++;
+      if (value[6] !== 1'b0)
+        fail($sformatf("%s: RX%0d BR_STATUS reads %08x, residual saturated set", context_text, branch, value));
+    end
+  endtask
+
+  // Candidate 0 at 0.5 on both branches, which are frozen, so a full-scale TX0
+  // sample followed by a receive word of -1 saturates.
+  task automatic flag_setup();
+    longint beat_cycle;
+    core_reset_pulse(CORE_RESET_MIN);
+    wait_core_ready();
+    register_write(ADDR_GROUP_FORCE, 32'h1);
+    idle_register_port();
+    end_window_beat(beat_cycle);
+    wait_scan_end();
+    run_idle_samples(12);
+    for (int branch = 0; branch < 2; branch++) begin
+      expect_register(ADDR_LANE0 + BRANCH_STRIDE * 12'(branch), 32'h100, "flag test: candidate 0 in lane 0");
+      register_write(ADDR_BR_CONTROL + BRANCH_STRIDE * 12'(branch), 32'h1);
+      register_write(ADDR_CK0 + CK_STRIDE * 12'(branch), 32'h4_0000);
+      register_write(ADDR_CK0 + CK_STRIDE * 12'(branch) + 12'h1, 32'h0);
+    end
+    read_flags("flag test: before the first saturation");
+  endtask
+
+  task automatic clipping_samples(int branch, output longint accepted);
+    block_check = 1'b0;
+    s_rx_tdata  = '0;
+    s_tx_tdata  = TX0_FULL;
+    s_rx_tvalid = 1'b1;
+    s_tx_tvalid = 1'b1;
+    waiting_on  = "flag test: reference sample";
+    do
+      @(negedge clk);
+    while (!sample_taken && !failed);
+    s_rx_tdata = branch == 0 ? 64'h0000_0000_0000_8000 : 64'h0000_8000_0000_0000;
+    s_tx_tdata = '0;
+    waiting_on = "flag test: saturating sample";
+    do
+      @(negedge clk);
+    while (!sample_taken && !failed);
+    accepted    = cycle;
+    s_rx_tvalid = 1'b0;
+    s_tx_tvalid = 1'b0;
+    s_rx_tdata  = '0;
+  endtask
+
+  task automatic flag_trial(int branch, bit read_kind, int delay, output int turn, output bit judged);
+    logic [11:0] status;
+    logic [31:0] value;
+    longint      start;
+    longint      accepted;
+    bit          aborted;
+    bit          expected;
+    real         phase;
+    string       kind;
+    string       place;
+
+    status = ADDR_BR_STATUS + BRANCH_STRIDE * 12'(branch);
+    kind   = read_kind ? "read" : "clearing write";
+    for (int other = 0; other < 2; other++)
+      register_write(ADDR_BR_STATUS + BRANCH_STRIDE * 12'(other), 32'h40);
+    read_flags($sformatf("flag test: before a trial on RX%0d", branch));
+    idle_register_port();
+
+    waiting_on = "flag test: reg_clk edge between clk edges";
+    do begin
+      @(posedge reg_clk);
+      phase = ($realtime - clk_rise_time) / clk_step;
+    end while (phase < 0.25 || phase >= 0.75);
+    start = cycle;
+    fork
+      begin
+        @(negedge clk);
+        repeat (delay - int'(cycle - start))
+          @(negedge clk);
+        clipping_samples(branch, accepted);
+      end
+      begin
+        repeat (FLAG_EDGES - 1)
+          @(posedge reg_clk);
+        @(negedge reg_clk);
+        host_raise(!read_kind, status, 32'h40);
+      end
+    join
+    host_wait_ack(aborted);
+    if (aborted)
+      fail("flag test: access cut by a register reset");
+    value = reg_rdata_seen;
+    host_finish();
+    turn   = int'(request_cycle - accepted);
+    judged = !request_on_edge;
+    place  = judged ? "" : " on a clk edge, not judged";
+    settle();
+    if (!read_kind)
+      register_read(status, value);
+    reads_checked++;
+
+    expected = read_kind ? turn > FLAG_SAME : turn <= FLAG_SAME;
+    if (judged && value[6] !== expected)
+      fail($sformatf("flag test: RX%0d %s taken %0d clk cycles after the saturating sample, residual saturated reads %0d, expected %0d",
+                     branch, kind, turn, value[6], expected));
+    note($sformatf("flag test: RX%0d %s taken %0d clk cycles after the saturating sample%s, flag %0d",
+                   branch, kind, turn, place, value[6]));
+  endtask
+
+  task automatic flag_edge_test();
+    note("flag test: residual saturated flag against reads and clearing writes at the access cycle");
+    flag_setup();
+    for (int branch = 0; branch < 2 && !failed; branch++)
+      for (int read_kind = 0; read_kind < 2 && !failed; read_kind++) begin
+        bit    seen[int];
+        string kind;
+        kind = read_kind ? "read" : "clearing write";
+        for (int delay = FLAG_DELAY; delay <= FLAG_DELAY + 2 * FLAG_SPREAD && !failed; delay++) begin
+          int turn;
+          bit judged;
+          flag_trial(branch, read_kind[0], delay, turn, judged);
+          if (judged)
+            seen[turn] = 1'b1;
+        end
+        for (int turn = FLAG_SAME - FLAG_SPREAD; turn <= FLAG_SAME + FLAG_SPREAD && !failed; turn++)
+          if (!seen.exists(turn))
+            fail($sformatf("flag test: no RX%0d %s judged %0d clk cycles after the saturating sample",
+                           branch, kind, turn));
+      end
+  endtask
+
   // ===========================================================================
   // Main
   // ===========================================================================
@@ -1759,6 +1913,8 @@ module pimc_tb;
     end
     if (!failed && case_name == "regs")
       stream_read_test();
+    if (!failed && case_name == "sticky")
+      flag_edge_test();
 
     if (!failed) begin
       if (case_name == "workload") begin
diff --git a/tests/cases/resets.prog b/tests/cases/resets.prog
index 8609dbe..94d3102 100644
--- a/tests/cases/resets.prog
+++ b/tests/cases/resets.prog
@@ -237,12 +237,22 @@ end
 rd 004 00000007 ffffffff
 drain
 rd 050 00000100 ffffffff
-# core reset alone at its minimum length
+# residual saturated on both branches, kept by a register reset
+smp 7fff800080007fff 0000000000000000
+drain
+rd 044 00010040 ffffffff
+rd 084 00010040 ffffffff
+reset reg 80
+rd 044 00010040 ffffffff
+rd 084 00010040 ffffffff
+# core reset alone at its minimum length, which clears the flags
 reset core 10
 rd 004 00000001 ffffffff
 rd 003 00000000 ffffffff
 rd 044 00010000 ffffffff
 rd 090 00000000 ffffffff
+rd 044 00010000 ffffffff
+rd 084 00010000 ffffffff
 # both resets, then both at their own minimum lengths together
 wr 004 00000009
 reset both 80
diff --git a/tests/cases/resets.res b/tests/cases/resets.res
index 6d740ae..fd63108 100644
--- a/tests/cases/resets.res
+++ b/tests/cases/resets.res
@@ -121,6 +121,7 @@ ff860151fefefedc 00
 0150feea00610058 00
 ffcaffa0036cff12 40
 fcb8ffd8075bfaa4 00
+7fff800080007fff 4c
 0004ffe90003fffe 40
 0006000c058beebf 00
 f5e30dd80199fa2a 40
diff --git a/tests/cases/saturate.prog b/tests/cases/saturate.prog
index 8ec2064..28deb2a 100644
--- a/tests/cases/saturate.prog
+++ b/tests/cases/saturate.prog
@@ -277,7 +277,7 @@ par
 end
 drain
 rd 045 00000006 ffffffff
-rd 044 008c0701 ffffffff
+rd 044 008c0741 ffffffff
 wr 040 00000000
 par
     smp f4fe0a46085ff085 f5da431df27db9e3
diff --git a/tests/cases/sticky.prog b/tests/cases/sticky.prog
new file mode 100644
index 0000000..bacfb9c
--- /dev/null
+++ b/tests/cases/sticky.prog
@@ -0,0 +1,281 @@
+# generated by model/gen_cases.py for K = 6, do not edit
+# reset value, then adaptation without saturation
+rd 044 00010000 ffffffff
+rd 084 00010000 ffffffff
+wr 005 00000002
+wr 00a 00000001
+fft 000 1 0000000000000000
+drain
+par
+    smp 00000002000b0002 da6acffaf87e1116
+    smp 003affe6ffd50028 bf8ee0cd0eca17a7
+    smp 002bff44fffc00e7 bd87ed732d431d2d
+    smp fee3fab602b1052b d746fac844f11fa8
+    smp facef1cf0af70cfc fcb70a0248d02275
+    smp f9e8eeec10400f54 15a11492359226a1
+    smp fe79f6450b40093f 160914f1131b2612
+    smp 00ddfd7303a50355 063a0c97f1171ad1
+    smp 0107ffbaffec012b fb5d01ddde9b083f
+    smp 013300c3fe91fff9 0682f789e1cdfa19
+    smp 009500dbfecdffab 2654ebf2f54ef6a2
+    smp 000e001bff9affff 483edda90af1f7c6
+    smp ffe0fff10006fff9 55aacffc1596f290
+    smp ff62ffd5009efff3 4335ca451128e63f
+    smp fef3002a0109ff53 180dd1590404df78
+    smp ff1000bb00c9fe95 e8d6e45cf8b9eb7c
+    smp ffd0005cffe7ff34 cbcafca7f73009b7
+    smp 00180006ffd2fffb ccb411e801ca2b3c
+    smp 01dafdeefea0029a e6cb1f59171c3da0
+    smp 0410f715feb40ae8 07a026e331b437e7
+    smp 00e2f19605a4114c 18882d8647431d6e
+    smp f9e2f1730f0c0f3c 0d52359b4bd2fa85
+    smp f48df60f14350691 ed913ad73935de56
+    smp f63ffd720f97fd0c d01a36801649d568
+    smp fc5c01390585fa8d cbce2853f257e2c2
+    smp ffa20102001afd53 e4e31829dab9fcb7
+    smp 01240156fe2afeab 09a00fe0d1f21241
+    smp 03dd01a2fb0dff84 212c109fd19f17ea
+    smp 04a2018cf9d800e1 1f201124d1350f6b
+    smp 03b701eefaa700b3 0b7b0760cb9405a7
+    smp 03f8031bfa1ffef7 f81bf4edc05107a2
+    smp 073c059df5bbfd34 f034e77db45e1990
+    smp 0fcc07d0eb51fe1f f0bdebf5b226348a
+    smp 1c280587ddb20684 f0c50142c57f4cb1
+    smp 1eaafbe1dcce15a7 eae41794f0ff583f
+    smp 1435f19aed1f1f73 e2e01cc2282154fb
+    smp 09a6e507ffea26d3 e05b0a2b542747b8
+    smp fc42d17218413499 e713e7da61e8379b
+    smp f2ebd0742ae430b9 f3cac5794ea9295f
+    smp f8d1e8ed206f1664 ff1fb05327db1ed0
+    smp ff77fb910b290478 0311ad9c02d919fc
+    smp 0060ff73016e0100 ff4ebaa7f2391ee8
+    smp 0140ff87ff0400f7 f9f7cdbdfba82f97
+    smp 02effd97fdb603af fa76d9d416bc48a8
+    smp 0714f276fcd410ab 052ad5cf31a35f6d
+    smp 0cf4d7090172308c 1671c4d53ce066f1
+    smp 0eb3c6cc0d5a46e0 250bb63b34af58eb
+    smp 097edb0e135933e1 2959bbc821fc3b53
+    smp 02dcf54d0c831384 22d1d9fe12a01cb5
+    smp 004cfea703a803d9 16b604e50f010b6b
+    smp 000dffc800920074 08fe291c15fb0b93
+    smp ffd9ff7b00680078 f72c38aa1fba166c
+    smp ffb4fe0a011001dc dcd5323b237321c8
+    smp ffe6fbe701f40429 bd531d8a1af52ab2
+    smp 010afbb8018b04ff a59004a404af343e
+    smp 032efc46ff540588 a31bf0c1e67c3eab
+    smp 09dcfbe0f82c0843 b79ce828ccf640ef
+    smp 1355fdb2ed9c0b64 d6d8ed49c38c312d
+    smp 104901aeedd809fe f1a8fd39cc1d146b
+    smp 05900263f74004e3 01350fa4dddffea8
+    smp 00f9010cfd3f00f2 08c41b1cecf101dc
+    smp 0042001fff3c0028 0d8e1a3cf4731bcb
+    smp 00e4ffa1ff1500ad 10900eeaf82436c5
+    smp 04a0fc75fc3f0511 0ff8028dfe6c3ec2
+    smp 0632fa2bfc02098b 0dc90009097331d4
+    smp 0282fc40ffdb0761 0f7b0c5f147c1c6d
+    smp 003cfe7d012302e9 16762075171c0acb
+    smp ffc9ff7700dc00c7 1bca2e5409dd006f
+    smp fff8fff30049000b 157d2a51ec15fced
+    smp 003f0042ffd9ffdc 0180146cc5d100a7
+    smp 04c804c2f9dafc87 eb66f8a7a89c0a64
+    smp 12700e84e77df745 e36ee712a5021410
+    smp 17840f09dcf1fbf1 f26ce83bc0131510
+    smp 095b04c5ecde048c 1144f82decc60d71
+    smp 00710022fc9702dc 300a0a3313c60624
+    smp ffd7ffd00020005b 4219134623a30896
+    smp ff19fea2015c0130 449511901c3d12eb
+    smp ffb7fe9c014c012c 3b2f0a810a6e19cd
+    smp 003aff56005400cc 290001f0fc4416cb
+    smp 005fffbffffd007b 0ecdf510f5dd1129
+    smp 0039fff5ffcf0045 ef6edf28f2a516cd
+    smp 0093ffceff650076 d245c2f6ec852bf9
+    smp 037ffe93fcc70295 c2d1af44e27f4341
+    smp 0cc7fb0ef48b09af c885b40fd73d47d5
+    smp 12cffad3eebb0f39 e11fd399ceb230ca
+    smp 0b75000cf4080a6c 0094fb7aca3109f7
+    smp 04b10349f9170245 175c1036c976eaa7
+    smp 02cb0655f9e5fbab 1d090249cdade3a0
+    smp 01cd0672f9dffa49 1442dc71dac3f3a7
+    smp 00ef01defbf3fe42 07e9bbd5f3a30998
+    smp 001e0001ff070013 0196b9fd15f01396
+    smp fff5ff18003800f7 0472d92535680e27
+    smp fd0bfb0904800459 0caa044a4456054c
+    smp f8c4f79d0b9d062c 152b22273d3d0a97
+    smp fb29f9360a8403f5 1b842aa827b82361
+    smp ffb5fadb04b0042a 1f5d28a7117c42e8
+    smp 05c8f624fe9e0bdb 20362bde03d65372
+    smp 0d94f11ff90b1594 1d1e37aefdc54880
+    smp 0982f6e4fc8a1261 155a409ffbaa27fd
+    smp 01b6fe9100c3068d 0a9c3a51fd110413
+    smp fff9ffe7004400d9 012723050453eab3
+    smp ffb70038004dffb0 fc1504770fb4dd8b
+    smp fe3e00a70181fec6 fdfeec2416d7d68b
+    smp fc7700f8033efd5e 0612e3411127d28f
+    smp fc6301a90344fc03 11dfebb70001d390
+    smp fde4021f0180fbbf 1b5dfeb2ee48dae8
+    smp ff320246ff9ffc7c 1a870f24e7d1e2d2
+    smp ffd701d8fef4fd65 0c171014f024e358
+    smp ff950130ff58fe7c f657ff73ff0edbab
+    smp fedb012d0080fe45 e718ea0307fcd5cd
+    smp fdd0018f018cfd54 e793e2fe02dbdebf
+    smp ff0900cb0082fdec f4f9f3acf14af9ab
+    smp 00140004ffb8ff79 00c2122ddbdf1a36
+    smp 030c0074fcd60049 fbb32879cb572cea
+    smp 0b5f00e0f3bf0311 e29426dcc48925b6
+    smp 0bc902a2f1dc0480 c0501007c7fe09c9
+    smp 05260389f75d01c9 a70ef401d52feb08
+    smp 013b0381fbdbfe39 a3e1e281e956dc78
+    smp ff66027cfe6afd56 b64ae0a6fdc6e5d1
+    smp ff8c007fff71feeb d2deeb2708d50071
+end
+drain
+rd 044 00010000 ffffffff
+rd 084 00010000 ffffffff
+# RX0 saturates alone, and the flag stays through clean samples
+smp ffd7ff4080008000 eb08fc4604ec1cda
+drain
+rd 044 00010040 ffffffff
+rd 084 00010000 ffffffff
+par
+    smp 0077ff4bffb100d1 f4ef0efdf98d2c99
+    smp 028ffe29fe1e02d5 f1401d10f7632a35
+    smp 024afe77fe750342 e75f20800aea1a36
+    smp 0060ff41002401ea df9817362d0f05bd
+    smp fe01fd6f02e2024a dcde05d84661f414
+    smp f5caf8c20d4e045a dc86f5774267e7f0
+    smp f4f7fad51054ff75 db38eb9d229ddfcf
+    smp fc49ffd706f6fbb8 d759e85efc70d941
+    smp feb10181016dfcbf d2efe8bce7cbd42d
+    smp fec70423ffbdfadc d39eeb8fe9bbd3cf
+    smp feb303faff09fabb dfa8f063f49edcc7
+    smp ff41018dff21fd45 f8ccf3faf749f024
+    smp fff3002fff8dff50 1553f203ed260856
+    smp 003c001dff98fff7 23c1e92cdea91a6e
+    smp 029a004bfd2b0066 16a2df17d53a1cdf
+    smp 04a600dffabc0132 f321db10d16d0fdd
+    smp 03a801dffaf700b8 cf96de93ce90fd01
+    smp 02c5031cfb44feb6 c1c8e583ccb0f053
+    smp 028604b5fac3fca8 ccf2ec4dd1bdedf5
+    smp 01b403d4fb23fce0 e1f9f47fe375f26a
+end
+drain
+rd 044 00010040 ffffffff
+rd 084 00010000 ffffffff
+# writes without bit 6, bit 6 elsewhere and a clearing write to RX1 leave RX0 set
+wr 044 00000000
+wr 044 ffffffbf
+wr 040 00000040
+wr 041 0000ffff
+wr 0c4 ffffffff
+wr 084 00000040
+rd 044 00010040 ffffffff
+rd 084 00010000 ffffffff
+# refused write, then bit 6 cleared alone
+wr c0b 00012345
+rd 044 00010044 ffffffff
+wr 044 00000040
+rd 044 00010004 ffffffff
+# saturated again, then bit 2 cleared alone
+smp 000700cd7fff7fff f03d02abfee3f7fc
+drain
+rd 044 00010044 ffffffff
+wr 044 00000004
+rd 044 00010040 ffffffff
+# bits 2 and 6 cleared by one write
+wr c0b 00012345
+rd 044 00010044 ffffffff
+wr 044 00000044
+rd 044 00010000 ffffffff
+# RX1 saturates alone
+par
+    smp fff7fff1ff94fffe f53316961949fceb
+    smp ff8effae00870041 f82c28682bbb00f2
+    smp fe03fdeb02a1016e ffbf2d3436a50047
+    smp fc0cfc0206000289 08991efe3f66f46a
+    smp f85cfab60ae20265 0b2602fa4692dbd1
+    smp ef9efac41492ff05 047be6c44760c19a
+    smp e2b4fe0e21e6f52d fa1bd9553d41b712
+    smp e24102a72173eb3e f3cee0ce2b4fc68c
+    smp f33701c80f17ef92 f6a0f7e718fbe87b
+    smp fe98fff10247faa3 0121114f0bcb08f2
+end
+smp 80007ffffedffe3c 0cfe1f9b044715f9
+drain
+rd 044 00010000 ffffffff
+rd 084 00010040 ffffffff
+wr 084 ffffffbf
+rd 044 00010000 ffffffff
+rd 084 00010040 ffffffff
+wr 044 00000040
+rd 044 00010000 ffffffff
+rd 084 00010040 ffffffff
+wr 084 00000040
+rd 044 00010000 ffffffff
+rd 084 00010000 ffffffff
+# both branches in one sample, cleared by writes of all ones
+par
+    smp 003fffacffe00060 12ca1dfe00490f3f
+    smp 0007ffe900140048 0df411e6ff770507
+    smp 0001001000060015 0182052203c90888
+    smp fffffff30010000d f6f8ffcd0ddc1c3e
+    smp 005dff03fff10104 f4d0024b19f13009
+    smp 01a0faa5000e060b f78107e522443112
+    smp 0145f8a8026308eb f3890b5a214b191a
+    smp ffa8fd97039703d8 e25b093416faf34c
+    smp ff62ffd80195002b ca97012d07fbd34e
+    smp fd6301e40254fd42 bc5df647fbb8c808
+end
+smp 7fff800080007fff c180ef39f971d56e
+drain
+rd 044 00010040 ffffffff
+rd 084 00010040 ffffffff
+wr 044 ffffffff
+wr 084 ffffffff
+rd 044 00010000 ffffffff
+rd 084 00010000 ffffffff
+par
+    smp fe65023fffcffb5d d5def46a039bf3c3
+    smp ffec0002ff6eff1e eb5c086117091541
+    smp fff9fef10046010c f742222d2ad12969
+    smp ffdff8ac02560768 fa67306f356124a9
+    smp fe46f6c106c009ab fe86255c304207c9
+    smp fdacfcc106c8031f 0a78032f1b54e24e
+    smp fdae002203c1fed3 1ba4dd26fc99c99c
+    smp fc61044102f1fa0a 2678ca84ddabc99e
+    smp fdf508f1feb7f49e 1f92d4f5c810db7b
+    smp 02050a02f853f490 033ef1b0c1abec6f
+    smp 047c0881f55df827 d8930c85ca7eedee
+    smp 02c6058df814fbbc add81864dc84e0b4
+    smp 006103a3fc6cfcbc 9110181fed3ad0c8
+    smp fe30042aff4efafa 894b17bff300cb34
+    smp fd1704bd005bf955 96f81f1deb02d3d1
+    smp feb503c8fef7fa31 b5832a7adb8ae606
+    smp 0095030cfd79fc0d def92d98d0e8f983
+    smp 023802f3fbc5fd6a 0ab11f8cd5a207f9
+    smp 02520190fbeeff7c 2d2803dfeb720f88
+    smp 00880020fe8200b6 3d39e91f08f211e4
+    smp 0007ffbbffdf007f 39c7dfef1fae11e8
+    smp ff96fe6600ef0190 2cc5ed4825c71214
+    smp ff29fdae0218023a 23d407991ad01322
+    smp ffcffeba016d0128 25ca1ecf06b51410
+    smp 0011ffb100690061 2d0c2764f25b141e
+    smp 007cffe0ffa50055 2ea82146e3f611f1
+    smp 0137002bfebb0033 25ac1443dd120d27
+    smp 01ad00b9fde90019 171e0771de7205f3
+    smp 011400c5fe320003 0c76fcebe84cff7b
+    smp 004d0051ff320013 0849f4e1f999fd9b
+    smp fffc0013ffd10009 0682f23b0cc802b6
+    smp fff40000000f0010 02def9be1acb0c75
+    smp ffa9ff1a008100bb ffd40aeb1fad139a
+    smp ff92fe400134019e 02a71df91dc512d0
+    smp ffa4fe7b01640179 0a9d28811978094d
+    smp ffc1ff5e01130086 0e6026a51449fb2e
+    smp ffb6ffd70096001a 039f1c2e0cb9eda3
+    smp ff9a00150064ffb9 ea550fc702e4e3f7
+    smp ff790079007eff40 cedd0628fa51e019
+    smp ff5a00f7005afe8e c08900e3f4e4e103
+end
+drain
+rd 044 00010000 ffffffff
+rd 084 00010000 ffffffff
+drain
diff --git a/tests/cases/sticky.res b/tests/cases/sticky.res
new file mode 100644
index 0000000..f28dcb4
--- /dev/null
+++ b/tests/cases/sticky.res
@@ -0,0 +1,205 @@
+# generated by model/gen_cases.py for K = 6, do not edit
+00000002000b0002 40
+003affe6ffd50028 00
+002bff44fffc00e7 40
+fee3fab602b1052b 00
+facef1cf0af70cfc 40
+f9e8eeec10400f54 00
+fe79f6450b40093f 40
+026d0658fe90fa8a 00
+004501ccffedfeb0 40
+fea901560051fdee 00
+fe80ff5401b80016 40
+ff4aff2d011b006b 00
+ffcfffae006f0022 40
+003e0004ffb40024 00
+00ecfff5ff00007f 40
+016dff76fec7012d 00
+0107ff3cff1e0140 40
+0059ff8fffd200d8 00
+fee800ed0078fe39 40
+fc54064bfffef70b 00
+fc110ed7fcaeeef3 40
+017e14b1f4a9eb6c 00
+0a7713f7eb79ef60 40
+08b808bff232f94e 00
+081c03c3f420fedb 40
+f84503a204f9f8fe 00
+fd3d03e000b9fb4f 40
+00a1037cfddefc61 00
+02980231fc2bff04 40
+03ad00d3fbc3011f 00
+0446004bfba50146 40
+04a10218fabeff1f 00
+077305acf634fc04 40
+0e0907eaed86fc5b 00
+16a10293e5380784 40
+153ff6baecaa1582 00
+1563eb8df2071f6d 40
+06fefb5ef9c30602 00
+02510133ff8dfdac 40
+09082aaae7c3d357 00
+05c9182dedd1e6eb 40
+01cf0905f666f7e9 00
+003d026cfd5cfd84 40
+fe75004e0121febe 00
+fcaf056cff74f77d 40
+f959130bfacde6c5 00
+f64521dafa16d810 40
+f6d01ba40087e272 00
+faf3051d02f5fbb6 40
+ffd3f2d803050ee4 00
+00e7f81800e908ec 40
+00a1fdb1fff30296 00
+00340012ff90ffe3 40
+001b00c7ff64ff01 00
+ffde011bffd8fe95 40
+ff31009700dcfedf 00
+fe21001f0220fe16 40
+fc10000e0505fd64 00
+fbbbfed1054900ea 40
+008dfd85ffb203e7 00
+04c8fea8fb430295 40
+03b10054fc160089 00
+0108009bfeb9ff86 40
+ff7d00befff8fe34 00
+fe98019000cbfdac 40
+ff3400f200b9ff67 00
+0105ff3bff26011c 40
+014dfec5fef8019c 00
+0079ff42ffc500e5 40
+0010ffb200320062 00
+ff33ff70020effdf 40
+fc8afdc206a7ff9e 00
+fa00fc5b0760018d 40
+fdf5feeb00590234 00
+051a030ff9cbfe6e 40
+055b032cf9d8fddd 00
+01b5011efd96ff79 40
+003f0056ffc5ff99 00
+ffc600250020ffc7 40
+ffbbffc2006f0024 00
+ffdbffc6002f0036 40
+fff1ffdc0007000e 00
+ff9300240050ff28 40
+fe5b00fc0172fcc4 00
+fc64018703c0fc8b 40
+fd3dffe2033e00ae 00
+01a4fdc5ff0c033f 40
+0345fdd5fdc70316 00
+01b7feacfe8d01ef 40
+00c7ffeafe8f0027 00
+0099016efefbfead 40
+005f013aff30feca 00
+007a00e2fe51ff7d 40
+0164017efd79ff5c 00
+01660165fe85fe86 40
+ff7b00220094ff4c 00
+fe05ffe90140fe69 40
+fd5701b101d6fbf4 00
+fd3601790307fed2 40
+0064fe25004a0316 00
+02d2fcc3fd8a03c2 40
+01c6fea9fe8c01df 00
+006fffb2ff9000bd 40
+007dffacff8200b9 00
+0097ffbfff950082 40
+001bffb60037002e 00
+ff78ffc900a20011 40
+ff65ffe300aeffce 00
+ff9200210043ffdf 40
+fffb00280011fffe 00
+00520002ffc1004c 40
+004affe8ffbfffe6 00
+ffc5001d002effb0 40
+ff5c004900efff0f 00
+fe7000440205fdf1 40
+fd6900130302ff81 00
+ff32ff4d00ba013d 40
+01e5ff7afe1a010c 00
+01e00007fdd50074 40
+00e00083fec2ff90 00
+0000000080008000 44
+ffcb006efffdff63 00
+ffc5006e0013ff28 40
+ff7b006b005fff65 00
+0009fff3fff3ffe6 40
+00c0ffcdfef1ffeb 00
+019f006bfd1600e0 40
+028700ddfd2ffff4 00
+0081ffa7fec8003c 40
+fe02fe52ffdc01cd 00
+fe76fea000a0019c 40
+ff9aff1d006b0134 00
+0008ffe500240083 40
+ffdd00b5005dfffa 00
+ffa800a20056fffa 40
+ff9e00360070ff75 00
+ff3c0006010cff72 40
+ff3cffe5011bffdd 00
+ffffff9e00e8ffe6 40
+0048ff8f010c0034 00
+0029ff8c00a70052 40
+000000007fff7fff 04
+007000cc0045ff9f 40
+003d00a40008ffdd 00
+004a0044ff450007 40
+00a8007afec3fff7 00
+00ef0081fe070069 40
+01b60021fcb00208 00
+0354ff31fb260476 40
+03d0fe4bfad9045b 00
+003dfe83fd320254 40
+fadb004300d80147 00
+80007fff00000000 48
+fe5b002500600026 00
+ffbc000500230012 40
+00190045fffc000e 00
+000f0061000a0006 40
+00060032ffdfffc3 00
+0007007aff54ff44 40
+001101afffcaff24 00
+0156041b0072ffea 40
+040f0714ff980063 00
+04e40630ffd700d9 40
+7fff800080007fff 0c
+015efda1ff79003f 40
+0096faa70032ffdd 00
+ff78f9790031ffd5 40
+ffd1fdcffee9ff5d 00
+00bb01c4ff61ff1c 40
+031b03f20024ffb2 00
+07cf06ceffa200b5 40
+08ea04e600340140 00
+0497fee100ad00f4 40
+0100faf500eb00a4 00
+fd4bf6d50123006e 40
+f7d0f5f600ad004f 00
+f4ebf9210034fff4 40
+f5d4fc4200140010 00
+f9e6fcbbfffd0065 40
+fd65fc14ffef0015 00
+fe39fa740068ffe4 40
+fe30fa140098ffde 00
+fd84fc17004c0002 40
+fca1fe42fff8fffc 00
+fc1bffb5ffe6ffbc 40
+fda20085ffacffde 00
+ffbf0096ffbcffcc 40
+00980096fffdffc8 00
+01b4010600120012 40
+0228011700070019 00
+00cb009f0038ffe3 40
+ffeb005b003bfffd 00
+ff4a0074001c001a 40
+fe9400a6fff4000e 00
+fe3b00a2ffe5ffe3 40
+fec20044fff9fff1 00
+ff98ffebffccfff3 40
+00110010ffcdffd5 00
+004e0039fff6ffdb 40
+012100a60011ffed 00
+01950104fff90024 40
+013900bfffe70013 00
+00b6002600010029 40
+005effcd000d001c 00
diff --git a/tests/cases/swap.prog b/tests/cases/swap.prog
index 400b170..e5a9391 100644
--- a/tests/cases/swap.prog
+++ b/tests/cases/swap.prog
@@ -392,4 +392,61 @@ rd 093 0000010b ffffffff
 rd 094 00000100 ffffffff
 rd 095 00000101 ffffffff
 rd c10 00071af5 ffffffff
+# a result held through frozen slots, taken after the freeze
+wr 040 00000001
+wr 080 00000001
+par
+    smp fe80fe4a06cc1803 01e4d600255d0cee
+    fft 000 0 0060ffe30020ffa1
+    smp f5f2f25dfffa02bc 29442a483191f391
+    fft 001 0 ffa1002200650000
+    smp fe61fcaa04e5fb93 f3a2569e0b6ff0f7
+    fft 002 0 0024ffa2005dffd9
+    smp 00fc031c0eedf4e1 e67e275acbccf928
+    fft 003 0 00530039004a0044
+    fft 004 0 001e0060ffea0062
+    fft 005 0 00550035ffc1ffb2
+    fft 006 0 ff9c000effe1ffa0
+    fft 007 0 ffa1ffe0ffcaffab
+end
+drain
+wr 00a 00000001
+fft 0c8 1 0000000000000000
+drain
+par
+    smp fb970c97fea2fcbd 00630917b5c5de14
+    smp ff450b28f1b4f2bc ec5d1464c1f0cb0f
+    smp fea80aecf370ef29 de76fbffcf41e536
+    smp 0037053af92dfad8 1ca9cc02d8d8f0a8
+    smp ffcd019ef7ddff83 4f2ac090ec3cd614
+    smp 0156ffb9e4acf9df 130fe3361655cd47
+    smp 0cbefb7c02a6fc02 c08314cb2af5f078
+    smp feaffe4d09e1027a dfe31e0004851662
+end
+drain
+rd 044 00070209 ffffffff
+rd 046 00001015 ffffffff
+rd 084 00070209 ffffffff
+rd 086 00001015 ffffffff
+wr 040 00000000
+wr 080 00000000
+par
+    smp fb36ff6902b9ffe8 44e206dbdddc0791
+    smp ff570144f93ff90c 5b341792e56edaa1
+    smp 03e80476f43aea8b 0d5d3636faa0e75e
+    smp 0ac3087601bafb46 cf3a1e4703682427
+    smp 007e02390427027a e41c0d7af8eb2449
+    smp fe0d002fffe901da 06c63ccde1a9e8db
+    smp ff5b0149030cfa2d f5dd529fdd81e4bd
+    smp feb9057f0a26f42f d10f0c1df0362676
+    smp fd100838002302ca b8e1bd8f06f9420e
+    smp 031efc56fdcf21c7 b139c83023e01c52
+    smp fa0fef9d06551bd6 c9770b8928bb0e58
+    smp f7aaf1b2064e048b e4002046fc132c1a
+end
+drain
+rd 044 000f0300 ffffffff
+rd 046 00000115 ffffffff
+rd 084 000f0300 ffffffff
+rd 086 00000115 ffffffff
 drain
diff --git a/tests/cases/swap.res b/tests/cases/swap.res
index 00c7ac5..67c8cbc 100644
--- a/tests/cases/swap.res
+++ b/tests/cases/swap.res
@@ -239,3 +239,27 @@ ffee010001a9feb7 00
 ffc20020ff1dff98 00
 00d70030fcd0fe9e 40
 023fffe3014d02fa 00
+fe7afe6406b317df 43
+f61ef323fed101ff 03
+ffbffe1a0159fb6b 43
+0145035b0e40f4bc 03
+fab50ab00231fe12 43
+fdeb001202ec00e3 03
+ffe4fe2f024b0375 43
+005400a7fe57013b 03
+ffb30076f9530106 43
+01fffe7be527fc3b 03
+0f61faf7ffbb001e 43
+0023ff0f06ea033a 03
+fb3effb0024dff86 40
+feee00e6fa31f8f4 00
+045b0330f54becbf 40
+0b00082401b7fc02 00
+000f029604380186 40
+fd610075007100af 00
+ff50009a0401faf5 40
+fee104450b74f5f2 00
+fc340833012001d3 40
+ff16ff50ff611861 00
+f939f17805791894 40
+f7d1f2de04a90331 00
