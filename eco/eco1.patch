diff --git a/rtl/tx_hash.sv b/rtl/tx_hash.sv
index e1a1391..124bba7 100644
--- a/rtl/tx_hash.sv
+++ b/rtl/tx_hash.sv
@@ -48,14 +48,16 @@ module tx_hash #(
   // The hash is a GF(2) map of rank 27. Each index bit is the parity of six prefix bits, at
   // least one from every byte, and the index gives the bank (bits 2:0), row (9:3) and half
   // (10). Each check bit is the parity of two prefix bits. Prefixes that agree on all 27 bits
-  // differ by one of 32 fixed patterns.
+  // differ by one of 32 fixed patterns, each of which changes all four bytes. Index bit 5 takes
+  // a seventh bit, prefix bit 16, so that a prefix and its complement fall in different rows
+  // and every change inside one byte moves the index.
   localparam logic [10:0][31:0] INDEX_TAPS = {
     32'h80041029,
     32'h14028140,
     32'h08214404,
     32'h42802030,
     32'h0110028a,
-    32'ha0480804,
+    32'ha0490804,
     32'h28800112,
     32'h01214840,
     32'h100a3001,
diff --git a/tb/lzc_tb.sv b/tb/lzc_tb.sv
index 07e9d54..e4d84dd 100644
--- a/tb/lzc_tb.sv
+++ b/tb/lzc_tb.sv
@@ -1746,6 +1746,9 @@ module lzc_tb;
       end
     end
     add_wrap_flits(0, random_items);
+    add_complement_repeats(40);
+    add_complement_shifted_repeats(3);
+    add_complement_periods(5);
     drain(12000);
 
     value = share(random_items, 0, 0);
@@ -1807,8 +1810,8 @@ module lzc_tb;
     judge_wrap_flits();
     check_counters("sizes");
 
-    // Judge the one-beat share over every place last, so that every other
-    // check of the run has been made when it fails.
+    // Judge the one-beat share over every place after the other rows of
+    // release 1.0, so that all of their checks have been made when it fails.
     begin
       string two_beat_places;
       int    hits;
@@ -1827,6 +1830,10 @@ module lzc_tb;
       if (value < 0.9)
         fail($sformatf("repeated flits with one other byte in one beat: %0.3f over the 64 places, under 0.9", value));
     end
+
+    // Release 1.0 misses the complement rows, so judge them after every
+    // other check of the run to keep their failure from hiding another.
+    judge_complement_flits();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1929,6 +1936,154 @@ module lzc_tb;
       fail($sformatf("flits that repeat the 64 bytes from 65 to 80 bytes back in one beat: %0.3f, under 0.9", value));
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Bytes and their complements
+
+  int complement_repeat_items [$];
+  int complement_shifted_items [$];
+  int complement_periods [$];
+  int complement_period_items [int][$];
+
+  // Take b as 0x00 at even k and at random at odd k
+  function automatic bit [7:0] complement_base(int k);
+    return (k % 2 == 0) ? 8'h00 : 8'(rng.next());
+  endfunction
+
+  // Eight 8-byte fields of b or ~b, never all of one value
+  function automatic bit [511:0] complement_flit(bit [7:0] base);
+    bit [7:0]   fields;
+    bit [511:0] f;
+    fields = 8'(rng.range(1, 254));
+    for (int j = 0; j < 8; j++)
+      f[64*j +: 64] = {8{fields[j] ? ~base : base}};
+    return f;
+  endfunction
+
+  task automatic add_complement_repeats(int count);
+    note("sizes: repeated flits of complement fields");
+    for (int k = 0; k < count; k++) begin
+      bit [511:0] f;
+      f = complement_flit(complement_base(k));
+      void'(add_flit(f));
+      complement_repeat_items.push_back(add_flit(f));
+    end
+  endtask
+
+  // As add_shifted_repeats, from two flits of complement fields on one b
+  task automatic add_complement_shifted_repeats(int rounds);
+    note("sizes: repeats of complement fields from 65 to 80 bytes back");
+    for (int r = 0; r < rounds; r++)
+      for (int d = 65; d <= 80; d++) begin
+        bit [7:0]    base;
+        bit [1023:0] pair;
+        base = complement_base(d + r);
+        pair[511:0] = complement_flit(base);
+        pair[1023:512] = complement_flit(base);
+        void'(add_flit(pair[511:0]));
+        void'(add_flit(pair[1023:512]));
+        complement_shifted_items.push_back(add_flit(pair[8*(128 - d) +: 512]));
+      end
+  endtask
+
+  // Each period runs twice, with b = 0x00 and with a random b, and each
+  // pattern is runs of 1 to 8 bytes of b and ~b in turn.
+  task automatic add_complement_periods(int judged);
+    note("sizes: periodic runs of complement bytes");
+    complement_periods = '{16, 17, 18, 19, 20, 21, 22, 23, 24, 64, 1024};
+    foreach (complement_periods[p])
+      for (int k = 0; k < 2; k++) begin
+        bit [7:0] base;
+        bit [7:0] pattern [];
+        bit       flip;
+        int       warm;
+        int       position;
+
+        // draw the pattern
+        base = complement_base(k);
+        pattern = new[complement_periods[p]];
+        flip = rng.chance(50);
+        position = 0;
+        while (position < complement_periods[p]) begin
+          int run;
+          run = rng.range(1, 8);
+          for (int j = 0; j < run && position < complement_periods[p]; j++) begin
+            pattern[position] = flip ? ~base : base;
+            position++;
+          end
+          flip = !flip;
+        end
+
+        // send it, judging the flits after one period plus 64 bytes
+        warm = (complement_periods[p] + 64 + 63) / 64;
+        position = 0;
+        for (int f = 0; f < warm + judged; f++) begin
+          bit [511:0] flit;
+          int         item;
+          for (int j = 0; j < 64; j++) begin
+            flit[8*j +: 8] = pattern[position % complement_periods[p]];
+            position++;
+          end
+          item = add_flit(flit);
+          if (f >= warm)
+            complement_period_items[complement_periods[p]].push_back(item);
+        end
+      end
+  endtask
+
+  // Print every count and figure before the first verdict, because the run
+  // stops at a failure.
+  task automatic judge_complement_flits();
+    real repeat_compressed;
+    real repeat_one_beat;
+    real shifted_compressed;
+    real shifted_one_beat;
+    real lowest;
+    note({"sizes: repeated flits of complement fields, ", beat_counts(complement_repeat_items)});
+    note({"sizes: repeats of complement fields from 65 to 80 bytes back, ", beat_counts(complement_shifted_items)});
+    lowest = 1.0;
+    foreach (complement_periods[p]) begin
+      int  items [$];
+      int  zero_items [$];
+      int  other_items [$];
+      real value;
+      items = complement_period_items[complement_periods[p]];
+      zero_items = items[0 : items.size() / 2 - 1];
+      other_items = items[items.size() / 2 : $];
+      value = share(items, 1, 3);
+      note($sformatf("sizes: complement runs of period %0d compressed %0.3f, b = 0x00: %s, random b: %s",
+                     complement_periods[p], value, beat_counts(zero_items), beat_counts(other_items)));
+      if (value < lowest)
+        lowest = value;
+    end
+
+    repeat_compressed = share(complement_repeat_items, 1, 3);
+    repeat_one_beat = share(complement_repeat_items, 1, 1);
+    shifted_compressed = share(complement_shifted_items, 1, 3);
+    shifted_one_beat = share(complement_shifted_items, 1, 1);
+    $display("FIGURE size_complement_repeat_compressed_share %0.3f", repeat_compressed);
+    $display("FIGURE size_complement_repeat_one_beat_share %0.3f", repeat_one_beat);
+    $display("FIGURE size_complement_shifted_compressed_share %0.3f", shifted_compressed);
+    $display("FIGURE size_complement_shifted_one_beat_share %0.3f", shifted_one_beat);
+    $display("FIGURE size_complement_periodic_compressed_share %0.3f", lowest);
+
+    // The one-beat and periodic shares are judged as goals of the sign-off
+    // configuration of release 1.1, which lists what it misses.
+    if (repeat_compressed < 1.0)
+      fail($sformatf("repeated flits of complement fields compressed: %0.3f", repeat_compressed));
+    if (shifted_compressed < 1.0)
+      fail($sformatf("flits of complement fields that repeat the 64 bytes from 65 to 80 bytes back compressed: %0.3f",
+                     shifted_compressed));
+    if (repeat_one_beat < 0.9)
+      note($sformatf("sizes: repeated flits of complement fields in one beat: %0.3f, under the goal of 0.9",
+                     repeat_one_beat));
+    if (shifted_one_beat < 0.9)
+      note($sformatf("sizes: flits of complement fields that repeat the 64 bytes from 65 to 80 bytes back in one beat: %0.3f, under the goal of 0.9",
+                     shifted_one_beat));
+    if (lowest < 0.9)
+      note($sformatf("sizes: periodic runs of complement bytes compressed in %0.3f of flits at the worst period, under the goal of 0.9",
+                     lowest));
+  endtask
+
   // ---------------------------------------------------------------------------
   // Position wrap
 
