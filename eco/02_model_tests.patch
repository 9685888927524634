Release 1.3.1 on release 1.3: the reference model, the top-level scoreboard, the unit and netlist benches follow the two changed fields, and the new directed bench of the change

diff --git a/model/README.rst b/model/README.rst
index 496d2e1..974e55f 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -21,8 +21,8 @@ outcomes that the specification fixes for records and beats that meet on one con
 What is modelled
 ----------------
 
-* Receive state, the acceptability test, ``rcv_nxt`` and window updates, credits with saturation, window scale and
-  the 16-bit advertised window.
+* Receive state, the acceptability test, ``rcv_nxt`` and window updates, credits with saturation, window scale
+  (a written 15 is stored as 14) and the 16-bit advertised window.
 * Configuration writes and reads of both state tables and of the global registers, with the saturating counters.
 * Ordered operations: the read-request count taken at arrival, the modulo-256 comparison, the held lists with their
   512 entries, release descriptors and the send sequence that each one allocates.
diff --git a/model/test_model.py b/model/test_model.py
index b837e63..c599c79 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -219,6 +219,42 @@ def test_credit_saturation_and_scale():
     assert ack_fields(engine.descriptors[-1])["window"] == 0xFFFF
 
 
+def test_written_scale_capped_at_14():
+    # Scales 0 to 14 stay as written, 15 is stored and advertised as 14
+    for scale in range(16):
+        engine = window_engine(0xF0000, scale=scale)
+        stored = min(scale, 14)
+        engine.header(model.config_record(7, model.CFG_RECEIVE, True))
+        assert model.field(engine.descriptors[-1], 63, 0) == model.receive_word(0x1000, 0xF0000, stored), scale
+        engine.header(model.receive_record(7, 0x1000, 0x100))
+        assert ack_fields(engine.descriptors[-1])["window"] == min(0xEFF00 >> stored, 0xFFFF), scale
+
+    # Credit and duplicate after a write of scale 15: 0xFFFFF >> 14 is 63, 0x10000 >> 14 is 4
+    engine = window_engine(0x0FFFF, scale=15)
+    engine.header(model.credit_record(7, 1))
+    check({"window": 4, "update": 1, "duplicate": 0},
+          {key: ack_fields(engine.descriptors[-1])[key] for key in ("window", "update", "duplicate")})
+    engine.header(model.credit_record(7, 0xFFFFF))
+    assert ack_fields(engine.descriptors[-1])["window"] == 63
+    engine.header(model.receive_record(7, 0x0FFF, 10))
+    check({"number": 0x1000, "window": 63, "duplicate": 1},
+          {key: ack_fields(engine.descriptors[-1])[key] for key in ("number", "window", "duplicate")})
+    assert engine.receive[7].scale == 14
+
+
+def test_cap_leaves_other_targets_alone():
+    engine = model.Engine()
+    transmit = model.transmit_word(0x12340F56, 0x1FF, 1460, True, False)
+    engine.header(model.config_record(3, model.CFG_TRANSMIT, False, transmit))
+    engine.header(model.config_record(3, model.CFG_TRANSMIT, True))
+    assert model.field(engine.descriptors[-1], 64, 0) == transmit
+    assert model.field(engine.descriptors[-1], 11, 8) == 0xF
+    engine.header(model.config_record(model.REG_SCRATCH, model.CFG_GLOBAL, False, 0x00000F00))
+    engine.header(model.config_record(model.REG_SCRATCH, model.CFG_GLOBAL, True))
+    engine.header(model.config_record(model.REG_ID, model.CFG_GLOBAL, True))
+    assert [model.field(d, 81, 0) for d in engine.descriptors[-2:]] == [0x00000F00, 0x70E1020C]
+
+
 # Ordering
 def test_fenced_send_waits_for_response():
     engine = model.Engine()
@@ -313,7 +349,7 @@ def test_payload_violations():
     engine.header(model.config_record(model.REG_VIOLATIONS, model.CFG_GLOBAL, True))
     engine.header(model.config_record(model.REG_ID, model.CFG_GLOBAL, True))
     engine.header(model.config_record(0x3FF, model.CFG_GLOBAL, True))
-    assert [model.field(d, 81, 0) for d in engine.descriptors[-5:]] == [4, 2, 0, 0x70E1010C, 0]
+    assert [model.field(d, 81, 0) for d in engine.descriptors[-5:]] == [4, 2, 0, 0x70E1020C, 0]
 
 
 # Generated case files, decoded from their lines
diff --git a/model/toe_model.py b/model/toe_model.py
index 6dd3d30..b396208 100644
--- a/model/toe_model.py
+++ b/model/toe_model.py
@@ -11,6 +11,7 @@ MARKER_SPACING = 512
 MSS_MIN = 128
 MSS_MAX = 9000
 WINDOW_MAX = (1 << 20) - 1
+SCALE_MAX = 14
 COUNTER_MAX = 0xFFFF
 SEQUENCE_MASK = 0xFFFFFFFF
 OFFSET_MASK = (1 << 64) - 1
@@ -53,7 +54,7 @@ REG_SHORT = 0x003
 REG_FENCE_FREE = 0x004
 REG_SCRATCH = 0x005
 ID_CODE = 0x70E1
-ID_VERSION = 0x01
+ID_VERSION = 0x02
 
 # Segment framing bytes
 DDP_CONTROL = 0x81
@@ -341,7 +342,8 @@ class ReceiveState:
     def load(self, word):
         self.rcv_nxt = field(word, 63, 32)
         self.window = field(word, 31, 12)
-        self.scale = field(word, 11, 8)
+        # Scales above 14 are stored as 14 (RFC 7323, section 2.3)
+        self.scale = min(field(word, 11, 8), SCALE_MAX)
         self.count = field(word, 7, 0)
 
 
diff --git a/tb/toe_scoreboard.sv b/tb/toe_scoreboard.sv
index 366b14c..fbf2155 100644
--- a/tb/toe_scoreboard.sv
+++ b/tb/toe_scoreboard.sv
@@ -451,7 +451,8 @@ module toe_scoreboard
       end else if (target == CFG_RECEIVE) begin
         rcv_nxt[address] = data[RS_RCV_NXT_HI:RS_RCV_NXT_LO];
         rcv_window[address] = data[RS_WINDOW_HI:RS_WINDOW_LO];
-        rcv_scale[address] = data[RS_SCALE_HI:RS_SCALE_LO];
+        // Scales above 14 are stored as 14 (RFC 7323, section 2.3)
+        rcv_scale[address] = (data[RS_SCALE_HI:RS_SCALE_LO] > 4'd14) ? 4'd14 : data[RS_SCALE_HI:RS_SCALE_LO];
         rcv_count[address] = data[RS_COUNT_HI:RS_COUNT_LO];
       end else if (target == CFG_TRANSMIT) begin
         snd_nxt[address] = data[TS_SND_NXT_HI:TS_SND_NXT_LO];
@@ -475,7 +476,7 @@ module toe_scoreboard
       quiet = (cycle - global_event >= SETTLE);
       case (address)
         REG_ID: begin
-          c.data[31:0] = {16'h70E1, 8'h01, 8'(num_contexts)};
+          c.data[31:0] = {16'h70E1, 8'h02, 8'(num_contexts)};
           if (num_contexts == 0)
             c.mask[7:0] = '0;
         end
diff --git a/tb/toe_tb.sv b/tb/toe_tb.sv
index d17ae53..8880185 100644
--- a/tb/toe_tb.sv
+++ b/tb/toe_tb.sv
@@ -673,8 +673,8 @@ module toe_tb;
       if (ir !== 4'b0001)
         bench_fail($sformatf("instruction register captured %b, not 0001", ir));
       tap_data(32, 32'd0, id);
-      if (id !== IDCODE)
-        bench_fail($sformatf("IDCODE read %h, expected %h", id, IDCODE));
+      if (id !== 32'h20E7_0001)
+        bench_fail($sformatf("IDCODE read %h, expected 20e70001", id));
       else
         $display("bench: IDCODE %h", id);
     endtask
diff --git a/tests/eco/README.rst b/tests/eco/README.rst
new file mode 100644
index 0000000..d4bb83b
--- /dev/null
+++ b/tests/eco/README.rst
@@ -0,0 +1,53 @@
+Window-scale cap bench
+======================
+
+``scale_cap_tb.sv`` is a directed, self-checking testbench of ``toe_engine`` for release 1.3.1. It is written from
+the interface specification and checks that a receive-state write with window scale 15 is stored as 14, as the TCP
+extensions for high performance (RFC 7323, section 2.3) require, and that the version fields read 2. It drives only
+the ports, uses ``tb/toe_tb_pkg.sv`` for records and words, and ends with ``BENCH PASS`` or ``BENCH FAIL``.
+
+==================================== ===========================================================================
+Step                                 Expected
+==================================== ===========================================================================
+IDCODE after ``trst_n``, then loaded 0x20E70001, instruction register captures 0001
+ID register                          0x70E10208 (``NUM_CONTEXTS`` 8), at once and later
+SCRATCH written with 0x00000F00      read back unchanged 1 cycle after the write and later
+Transmit state, send sequence        read back unchanged (bits 64:0, completed count 0) 1 cycle after the write
+0xA5A5AF5A (bits 11:8 = 0xF)         and later
+Receive state, scale 14 and 7        stored as written, ACK window = window >> 14 and >> 7
+Receive state, scale 15              stored as 14: acceptable segments 1, 2, 3 and 8 cycles after the write and
+                                     back to back, credits (one to saturation), duplicates and an over-window
+                                     segment, each ACK window = window >> 14
+Receive-state reads                  scale 14 in the word 1, 2 and 3 cycles after a scale-15 write and later, and
+                                     in one connection of every receive bank
+==================================== ===========================================================================
+
+Every ACK must be valid within 7 cycles of its header. The bench also checks its own stimulus: a record that must
+follow the one before by a given number of cycles fails the run if ``hdr_ready`` delays it.
+
+Running it
+----------
+
+In Verilator, as the sign-off command builds an extra bench (about 15 s, most of it the build)::
+
+    tests/eco/run_scale_cap_tb.sh
+    tests/eco/run_scale_cap_tb.sh --design-root DIR    # RTL and design.json of another tree
+
+On a flat netlist in the four-state simulator, with the cell and SRAM models that the other netlist checks use.
+``FOUR_STATE_SIM`` must hold the simulator's netlist command, which the Makefile keeps in ``NETLIST_SIM``
+(``tools/tools.mk``)::
+
+    FOUR_STATE_SIM="..." python3 tests/eco/scale_cap_netlist.py --netlist build/synth/toe_engine.v \
+        --work build/eco/scale_cap_netlist
+
+Sign-off entry
+--------------
+
+The sign-off configuration names it as an extra bench of the same top. The sign-off adds the design's RTL files,
+the macro models and ``+period_ns`` itself::
+
+    [[extra_bench]]
+    top = "scale_cap_tb"
+    files = ["tb/toe_tb_pkg.sv", "tests/eco/scale_cap_tb.sv"]
+    plusargs = ["+test=scale_cap"]
+    timescale = "1ns/1ps"
diff --git a/tests/eco/run_scale_cap_tb.sh b/tests/eco/run_scale_cap_tb.sh
new file mode 100755
index 0000000..26ee2cd
--- /dev/null
+++ b/tests/eco/run_scale_cap_tb.sh
@@ -0,0 +1,65 @@
+#!/usr/bin/env bash
+# Window-scale cap bench in Verilator
+#
+# Builds the bench as the sign-off command builds an extra bench, from the project's root with the RTL files
+# of design.json, and runs it once. --design-root DIR takes design.json and the RTL from another tree, such as
+# a worktree of an older release, while the bench stays this one.
+
+set -u
+root=$(cd "$(dirname "$0")/../.." && pwd)
+cd "$root"
+design_root=$root
+out=${BUILD_DIR:-build/eco/scale_cap}
+period_ns=1.2047
+budget_s=20
+while [ $# -gt 0 ]; do
+  case $1 in
+    --design-root) design_root=$(cd "$2" && pwd); shift 2 ;;
+    --out) out=$2; shift 2 ;;
+    *) echo "usage: $0 [--design-root DIR] [--out DIR]"; exit 2 ;;
+  esac
+done
+mkdir -p "$out"
+
+# Collect the design's files, the SRAM models and the kit's clock-gate cell
+mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
+  "$design_root/design.json")
+files=()
+for name in "${design[@]}"; do
+  files+=("$design_root/$name")
+done
+files+=(tb/macros/*.sv)
+files+=("${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
+files+=(tb/toe_tb_pkg.sv tests/eco/scale_cap_tb.sv)
+printf '%s\n' "${files[@]}" > "$out/files.f"
+
+# Build
+echo "scale_cap: building scale_cap_tb from ${#design[@]} design files in $design_root"
+if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module scale_cap_tb \
+    -j 4 -Mdir "$out/obj" -o scale_cap_tb -f "$out/files.f" > "$out/build.log" 2>&1; then
+  grep -m 20 '%Error' "$out/build.log"
+  echo "scale_cap: build failed, see $out/build.log"
+  echo "SCALE CAP FAIL"
+  exit 1
+fi
+
+# Run, with the period last as the sign-off command adds it
+log=$out/run.log
+start=$(date +%s.%N)
+timeout 120 "$out/obj/scale_cap_tb" +verilator+quiet +test=scale_cap +period_ns=$period_ns > "$log" 2>&1
+status=$?
+seconds=$(echo "$(date +%s.%N) - $start" | bc)
+grep -e '^ERROR' -e '^bench:' "$log" | sed 's/^/  /'
+
+# Judge: exit 0, BENCH PASS as the last line that the simulator did not add, no failure, within the budget
+last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
+if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log" &&
+    [ "$(echo "$seconds <= $budget_s" | bc)" -eq 1 ]; then
+  printf 'scale_cap: PASS in %.2f s, log %s\n' "$seconds" "$log"
+  echo "SCALE CAP PASS"
+  exit 0
+fi
+printf 'scale_cap: FAIL (exit %s, last line "%s") in %.2f s of %d s, log %s\n' "$status" "$last" "$seconds" \
+  "$budget_s" "$log"
+echo "SCALE CAP FAIL"
+exit 1
diff --git a/tests/eco/scale_cap_netlist.py b/tests/eco/scale_cap_netlist.py
new file mode 100755
index 0000000..f4f8618
--- /dev/null
+++ b/tests/eco/scale_cap_netlist.py
@@ -0,0 +1,52 @@
+#!/usr/bin/env python3
+# Window-scale cap bench on a netlist
+
+import argparse
+import pathlib
+import sys
+
+HERE = pathlib.Path(__file__).resolve().parent
+sys.path.insert(0, str(HERE.parent / "netlist"))
+import netlist_sim as sim  # noqa: E402
+
+PACKAGES = [sim.REPO / "rtl" / "toe_pkg.sv", sim.REPO / "tb" / "toe_tb_pkg.sv"]
+BENCH = HERE / "scale_cap_tb.sv"
+PERIOD_NS = 1.2047
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Run the window-scale cap and version bench on a flat netlist of "
+                                                 "toe_engine in the four-state simulator, from an unknown start.")
+    parser.add_argument("--netlist", required=True, help="flat netlist of toe_engine")
+    parser.add_argument("--work", default="build/eco/scale_cap_netlist")
+    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the run")
+    args = parser.parse_args()
+
+    # Collect the cell and SRAM models, the packages, the netlist and the bench
+    try:
+        command = sim.simulator("FOUR_STATE_SIM")
+        work = pathlib.Path(args.work).resolve()
+        work.mkdir(parents=True, exist_ok=True)
+        netlist = pathlib.Path(args.netlist).resolve()
+        ports = [name for name, _, _ in sim.netlist_ports(netlist, "toe_engine")]
+        sim.say(f"netlist {netlist}: toe_engine with {len(ports)} ports, "
+                f"{len(sim.macro_instances(netlist))} SRAM macros")
+        libraries = [sim.cell_models(work), *sim.MACRO_MODELS]
+        file_list = sim.write_file_list(work / "netlist.f", libraries, [*PACKAGES, netlist, BENCH])
+    except (sim.CheckError, OSError) as error:
+        sim.fail(str(error))
+
+    # Run once with the bench's own checks, and list what it reported
+    plusargs = ["+test=scale_cap", f"+period_ns={PERIOD_NS}"]
+    passed, lines, seconds = sim.run(command + ["-f", str(file_list), *plusargs], work / "scale_cap.log", "BENCH PASS",
+                                     args.timeout)
+    for line in lines:
+        if line.startswith(("ERROR", "bench:", "BENCH")) or "rror" in line:
+            sim.say(f"  {line}")
+    if not passed or any(line.strip() == "BENCH FAIL" for line in lines):
+        sim.fail(f"scale cap bench on {netlist.name} after {seconds:.1f} s")
+    sim.say(f"PASS scale cap bench on {netlist.name} in {seconds:.1f} s")
+
+
+if __name__ == "__main__":
+    main()
diff --git a/tests/eco/scale_cap_tb.sv b/tests/eco/scale_cap_tb.sv
new file mode 100644
index 0000000..9dc3629
--- /dev/null
+++ b/tests/eco/scale_cap_tb.sv
@@ -0,0 +1,544 @@
+// Window-scale cap and version testbench
+
+module scale_cap_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import toe_pkg::*;
+  import toe_tb_pkg::*;
+
+  localparam int ACK_LIMIT = 7;
+  localparam int DRAIN_LIMIT = 2000;
+  localparam real TCK_HALF = 20.0;
+
+  // Ports
+  logic clk = 0;
+  logic rst_n = 1;
+  logic tck = 0;
+  logic tms = 1;
+  logic tdi = 0;
+  wire tdo;
+  wire tdo_en;
+  logic trst_n = 1;
+  logic test_mode = 0;
+  logic scan_en = 0;
+  logic [15:0] scan_in = '0;
+  wire [15:0] scan_out;
+  logic hdr_valid = 0;
+  wire hdr_ready;
+  logic [127:0] hdr_data = '0;
+  logic pay_tvalid = 0;
+  wire pay_tready;
+  logic [255:0] pay_tdata = '0;
+  logic [31:0] pay_tkeep = '0;
+  logic pay_tlast = 0;
+  logic [3:0] pay_tid = '0;
+  logic [PAY_TUSER_W-1:0] pay_tuser = '0;
+  wire pay_done_valid;
+  wire [3:0] pay_done_tid;
+  wire ack_valid;
+  logic ack_ready = 1;
+  wire [95:0] ack_data;
+  wire seg_tvalid;
+  logic seg_tready = 1;
+  wire [255:0] seg_tdata;
+  wire [31:0] seg_tkeep;
+  wire seg_tlast;
+  wire [3:0] seg_tid;
+  wire [SEG_TUSER_W-1:0] seg_tuser;
+
+  toe_engine dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .tck(tck),
+    .tms(tms),
+    .tdi(tdi),
+    .tdo(tdo),
+    .tdo_en(tdo_en),
+    .trst_n(trst_n),
+    .test_mode(test_mode),
+    .scan_en(scan_en),
+    .scan_in(scan_in),
+    .scan_out(scan_out),
+    .hdr_valid(hdr_valid),
+    .hdr_ready(hdr_ready),
+    .hdr_data(hdr_data),
+    .pay_tvalid(pay_tvalid),
+    .pay_tready(pay_tready),
+    .pay_tdata(pay_tdata),
+    .pay_tkeep(pay_tkeep),
+    .pay_tlast(pay_tlast),
+    .pay_tid(pay_tid),
+    .pay_tuser(pay_tuser),
+    .pay_done_valid(pay_done_valid),
+    .pay_done_tid(pay_done_tid),
+    .ack_valid(ack_valid),
+    .ack_ready(ack_ready),
+    .ack_data(ack_data),
+    .seg_tvalid(seg_tvalid),
+    .seg_tready(seg_tready),
+    .seg_tdata(seg_tdata),
+    .seg_tkeep(seg_tkeep),
+    .seg_tlast(seg_tlast),
+    .seg_tid(seg_tid),
+    .seg_tuser(seg_tuser)
+  );
+
+  // Clock
+  real period_ns = 1.2047;
+  initial begin
+    real high_ns;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
+    forever begin
+      #(period_ns - high_ns) clk = 1;
+      #(high_ns) clk = 0;
+    end
+  end
+
+  longint edges = 0;
+  always @(posedge clk)
+    edges <= edges + 1;
+
+  int errors = 0;
+  int acks_checked = 0;
+  int responses_checked = 0;
+
+  function automatic void fail(input string message);
+    errors++;
+    $display("ERROR @edge %0d: %s", edges, message);
+  endfunction
+
+  // Records to send, each with the descriptor it must give
+  typedef struct {
+    logic [127:0] record;
+    int spacing;
+    bit answers;
+    logic [95:0] answer;
+    string label;
+  } item_t;
+  item_t items [$];
+
+  // Expected descriptors: ACKs in order, configuration responses in order for each target
+  typedef struct {
+    logic [95:0] data;
+    longint accepted;
+    string label;
+  } expect_t;
+  expect_t ack_expect [$];
+  expect_t config_expect [4][$];
+
+  // Cycles from a scale-15 write to the segment behind it
+  int write_gaps [4] = '{1, 2, 3, 8};
+
+  // Receive state of each connection as the bench expects it to be stored
+  logic [31:0] rcv_nxt [1024];
+  logic [19:0] rcv_window [1024];
+  logic [3:0] rcv_scale [1024];
+  logic [7:0] rcv_count [1024];
+
+  function automatic logic [95:0] ack_descriptor(input logic [9:0] conn, input bit duplicate, input bit update);
+    logic [95:0] d;
+    d = '0;
+    d[DESC_KIND_HI:DESC_KIND_LO] = DESC_ACK;
+    d[DESC_CONN_HI:DESC_CONN_LO] = conn;
+    d[ACK_NUMBER_HI:ACK_NUMBER_LO] = rcv_nxt[conn];
+    d[ACK_WINDOW_HI:ACK_WINDOW_LO] = advertised(rcv_window[conn], rcv_scale[conn]);
+    d[ACK_DUPLICATE] = duplicate;
+    d[ACK_UPDATE] = update;
+    return d;
+  endfunction
+
+  function automatic logic [95:0] config_response(input logic [9:0] address, input logic [1:0] target,
+                                                  input logic [81:0] data);
+    logic [95:0] d;
+    d = '0;
+    d[DESC_KIND_HI:DESC_KIND_LO] = DESC_CONFIG;
+    d[DESC_CONN_HI:DESC_CONN_LO] = address;
+    d[CRSP_TARGET_HI:CRSP_TARGET_LO] = target;
+    d[81:0] = data;
+    return d;
+  endfunction
+
+  function automatic string after(input int spacing);
+    return (spacing > 0) ? $sformatf(", %0d cycles after the record before", spacing) : "";
+  endfunction
+
+  // Queue one record; spacing > 0 asks for it to be taken exactly that many cycles after the one before
+  function automatic void send(input logic [127:0] record, input int spacing, input bit answers,
+                               input logic [95:0] answer, input string label);
+    item_t item;
+    item.record = record;
+    item.spacing = spacing;
+    item.answers = answers;
+    item.answer = answer;
+    item.label = label;
+    items.push_back(item);
+  endfunction
+
+  // Record steps, each updating the expected state first
+  function automatic void receive_write(input logic [9:0] conn, input logic [31:0] next, input logic [19:0] window,
+                                        input logic [3:0] scale, input logic [3:0] stored, input logic [7:0] count,
+                                        input int spacing = 0);
+    rcv_nxt[conn] = next;
+    rcv_window[conn] = window;
+    rcv_scale[conn] = stored;
+    rcv_count[conn] = count;
+    send(config_record(conn, CFG_RECEIVE, 0, receive_word(next, window, scale, count)), spacing, 0, '0,
+         $sformatf("receive write conn %0d scale %0d", conn, scale));
+  endfunction
+
+  function automatic void receive_read(input logic [9:0] conn, input int spacing = 0);
+    send(config_record(conn, CFG_RECEIVE, 1, '0), spacing, 1,
+         config_response(conn, CFG_RECEIVE, {18'd0, rcv_nxt[conn], rcv_window[conn], rcv_scale[conn], rcv_count[conn]}),
+         $sformatf("receive read conn %0d%s", conn, after(spacing)));
+  endfunction
+
+  function automatic void segment(input logic [9:0] conn, input logic [31:0] seq, input logic [15:0] length,
+                                  input int spacing = 0);
+    bit acceptable;
+    string name;
+    acceptable = (seq == rcv_nxt[conn]) && ({4'd0, length} <= rcv_window[conn]);
+    if (acceptable) begin
+      rcv_nxt[conn] = rcv_nxt[conn] + 32'(length);
+      rcv_window[conn] = rcv_window[conn] - 20'(length);
+      if (length != 0)
+        rcv_count[conn] = rcv_count[conn] + 8'd1;
+    end
+    name = acceptable ? "segment" : "duplicate";
+    send(receive_record(conn, seq, length, 1), spacing, 1, ack_descriptor(conn, !acceptable, 0),
+         $sformatf("%s conn %0d length %0d%s", name, conn, length, after(spacing)));
+  endfunction
+
+  function automatic void credit(input logic [9:0] conn, input logic [19:0] bytes, input int spacing = 0);
+    logic [20:0] sum;
+    sum = {1'b0, rcv_window[conn]} + {1'b0, bytes};
+    rcv_window[conn] = sum[20] ? 20'hFFFFF : sum[19:0];
+    send(credit_record(conn, bytes), spacing, 1, ack_descriptor(conn, 0, 1),
+         $sformatf("credit conn %0d%s", conn, after(spacing)));
+  endfunction
+
+  function automatic void global_write(input logic [9:0] address, input logic [31:0] value, input int spacing = 0);
+    send(config_record(address, CFG_GLOBAL, 0, {64'd0, value}), spacing, 0, '0,
+         $sformatf("global write %03h", address));
+  endfunction
+
+  function automatic void global_read(input logic [9:0] address, input logic [31:0] value, input int spacing = 0);
+    send(config_record(address, CFG_GLOBAL, 1, '0), spacing, 1, config_response(address, CFG_GLOBAL, {50'd0, value}),
+         $sformatf("global read %03h", address));
+  endfunction
+
+  // Drive records and take descriptors at the falling edge. hdr_ready and the ACK port come from registers, so
+  // what is seen here holds through the next rising edge.
+  bit armed = 0;
+  bit offered = 0;
+  bit ready_seen = 0;
+  int idle_left = -1;
+  item_t current;
+  longint last_accepted = 0;
+  always @(negedge clk) begin
+    if (armed) begin
+      if ($isunknown({ack_valid, hdr_ready}))
+        fail($sformatf("ack_valid %b hdr_ready %b", ack_valid, hdr_ready));
+      else if (ack_valid)
+        take_descriptor(ack_data);
+    end
+
+    // The record offered before this edge was taken at it
+    if (offered && ready_seen) begin
+      if (current.spacing > 0 && edges - last_accepted != current.spacing)
+        fail($sformatf("stimulus: %s taken %0d cycles after the record before", current.label,
+                       edges - last_accepted));
+      last_accepted = edges;
+      if (current.answers) begin
+        expect_t e;
+        e.data = current.answer;
+        e.accepted = edges;
+        e.label = current.label;
+        if (current.answer[DESC_KIND_HI:DESC_KIND_LO] == DESC_ACK)
+          ack_expect.push_back(e);
+        else
+          config_expect[current.answer[CRSP_TARGET_HI:CRSP_TARGET_LO]].push_back(e);
+      end
+      offered = 0;
+      hdr_valid = 0;
+      hdr_data = '0;
+    end
+
+    // Offer the next record after its idle cycles
+    if (!offered && items.size() > 0) begin
+      if (idle_left < 0)
+        idle_left = (items[0].spacing > 1) ? items[0].spacing - 1 : 0;
+      if (idle_left > 0) begin
+        idle_left--;
+      end else begin
+        current = items.pop_front();
+        hdr_data = current.record;
+        hdr_valid = 1;
+        offered = 1;
+        idle_left = -1;
+      end
+    end
+    ready_seen = (hdr_ready === 1'b1);
+  end
+
+  function automatic void take_descriptor(input logic [95:0] data);
+    expect_t e;
+    logic [1:0] target;
+    if ($isunknown(data)) begin
+      fail($sformatf("descriptor %h has unknown bits", data));
+      return;
+    end
+    target = data[CRSP_TARGET_HI:CRSP_TARGET_LO];
+    if (data[DESC_KIND_HI:DESC_KIND_LO] == DESC_ACK) begin
+      if (ack_expect.size() == 0) begin
+        fail($sformatf("ACK descriptor %h not expected", data));
+        return;
+      end
+      e = ack_expect.pop_front();
+      acks_checked++;
+      if (edges - e.accepted > ACK_LIMIT)
+        fail($sformatf("%s: ACK valid %0d cycles after its header", e.label, edges - e.accepted));
+    end else if (data[DESC_KIND_HI:DESC_KIND_LO] == DESC_CONFIG && config_expect[target].size() > 0) begin
+      e = config_expect[target].pop_front();
+      responses_checked++;
+    end else begin
+      fail($sformatf("descriptor %h not expected", data));
+      return;
+    end
+    if (data !== e.data)
+      fail($sformatf("%s: descriptor %h, expected %h", e.label, data, e.data));
+  endfunction
+
+  function automatic bit drained();
+    return items.size() == 0 && !offered && ack_expect.size() == 0 && config_expect[CFG_GLOBAL].size() == 0 &&
+           config_expect[CFG_RECEIVE].size() == 0 && config_expect[CFG_TRANSMIT].size() == 0;
+  endfunction
+
+  task automatic wait_drained(input string step);
+    int waited;
+    waited = 0;
+    while (!drained() && waited < DRAIN_LIMIT) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (!drained()) begin
+      fail($sformatf("%s: %0d records unsent, %0d ACKs and %0d/%0d/%0d configuration responses missing", step,
+                     items.size(), ack_expect.size(), config_expect[CFG_GLOBAL].size(),
+                     config_expect[CFG_RECEIVE].size(), config_expect[CFG_TRANSMIT].size()));
+      items.delete();
+      ack_expect.delete();
+      for (int t = 0; t < 4; t++)
+        config_expect[t].delete();
+    end
+    repeat (8) @(negedge clk);
+    $display("bench: %s done, %0d errors so far", step, errors);
+  endtask
+
+  // TAP: tms and tdi change while tck is low, and tdo is read just before the rising edge
+  logic tdo_en_seen;
+  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
+    tms = tms_value;
+    tdi = tdi_value;
+    #(TCK_HALF);
+    tdo_value = tdo;
+    tdo_en_seen = tdo_en;
+    tck = 1;
+    #(TCK_HALF);
+    tck = 0;
+  endtask
+
+  task automatic tap_shift(input int length, input logic [31:0] value, output logic [31:0] captured);
+    logic bit_out;
+    captured = '0;
+    for (int i = 0; i < length; i++) begin
+      tap_step(i == length - 1, value[i], bit_out);
+      if (tdo_en_seen !== 1'b1)
+        fail("tdo_en not 1 in a shift state");
+      captured[i] = bit_out;
+    end
+  endtask
+
+  // From Run-Test/Idle through Shift-IR or Shift-DR and back to Run-Test/Idle
+  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
+    logic unused;
+    logic [31:0] shifted;
+    tap_step(1, 0, unused);
+    tap_step(1, 0, unused);
+    tap_step(0, 0, unused);
+    tap_step(0, 0, unused);
+    tap_shift(4, {28'd0, code}, shifted);
+    tap_step(1, 0, unused);
+    tap_step(0, 0, unused);
+    captured = shifted[3:0];
+  endtask
+
+  task automatic tap_data(input int length, output logic [31:0] captured);
+    logic unused;
+    tap_step(1, 0, unused);
+    tap_step(0, 0, unused);
+    tap_step(0, 0, unused);
+    tap_shift(length, 32'd0, captured);
+    tap_step(1, 0, unused);
+    tap_step(0, 0, unused);
+  endtask
+
+  // Watchdog
+  initial begin
+    int limit_us;
+    limit_us = 200;
+    void'($value$plusargs("watchdog_us=%d", limit_us));
+    #(limit_us * 1000.0);
+    $display("ERROR: watchdog after %0d us", limit_us);
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+  // Main sequence
+  initial begin
+    logic [3:0] ir;
+    logic [31:0] id;
+    logic unused;
+    logic [95:0] transmit;
+    int waited;
+    string test_name;
+    test_name = "scale_cap";
+    void'($value$plusargs("test=%s", test_name));
+    $display("bench: test %s, period %.4f ns", test_name, period_ns);
+    if (test_name != "scale_cap") begin
+      $display("bench: no test named %s", test_name);
+      $display("BENCH FAIL");
+      $finish;
+    end
+
+    // Reset both domains, then wait for the sweep and the tid returns. Both resets fall after time 0, because the
+    // TAP's registers clear only on the falling edge of trst_n while tck is stopped.
+    rst_n = 0;
+    trst_n = 0;
+    repeat (10) @(posedge clk);
+    trst_n = 1;
+    @(negedge clk);
+    rst_n = 1;
+    waited = 0;
+    while (!(hdr_ready === 1'b1 && pay_tready === 1'b1) && waited < 2000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (!(hdr_ready === 1'b1 && pay_tready === 1'b1)) begin
+      $display("bench: the ports never opened, so no check ran");
+      $display("BENCH FAIL");
+      $finish;
+    end
+    $display("bench: ports open %0d cycles after reset", waited);
+    @(negedge clk);
+    armed = 1;
+
+    // IDCODE is the instruction after a TAP reset, then loaded again
+    tap_step(0, 0, unused);
+    tap_data(32, id);
+    if (id !== 32'h20E7_0001)
+      fail($sformatf("IDCODE after trst_n %h, expected 20e70001", id));
+    tap_instruction(IR_IDCODE, ir);
+    if (ir !== 4'b0001)
+      fail($sformatf("instruction register captured %b, expected 0001", ir));
+    tap_data(32, id);
+    if (id !== 32'h20E7_0001)
+      fail($sformatf("IDCODE %h, expected 20e70001", id));
+    $display("bench: IDCODE %h", id);
+
+    // ID register at NUM_CONTEXTS 8, and SCRATCH with bits 11:8 set, read at once and later
+    global_write(REG_SCRATCH, 32'h0000_0F00);
+    global_read(REG_SCRATCH, 32'h0000_0F00, 1);
+    global_read(REG_ID, 32'h70E1_0208);
+    wait_drained("ID and SCRATCH");
+    repeat (20) @(negedge clk);
+    global_read(REG_SCRATCH, 32'h0000_0F00);
+    global_read(REG_ID, 32'h70E1_0208);
+    wait_drained("ID and SCRATCH later");
+
+    // Transmit state with send sequence bits 11:8 at 0xF, read back unchanged at once and later
+    transmit = transmit_word(32'hA5A5_AF5A, 9'h0F5, 1460, 1, 1);
+    send(config_record(10'd9, CFG_TRANSMIT, 0, transmit), 0, 0, '0, "transmit write conn 9");
+    send(config_record(10'd9, CFG_TRANSMIT, 1, '0), 1, 1, config_response(10'd9, CFG_TRANSMIT, {25'd0, transmit[56:0]}),
+         "transmit read conn 9 at once");
+    wait_drained("transmit state");
+    repeat (20) @(negedge clk);
+    send(config_record(10'd9, CFG_TRANSMIT, 1, '0), 0, 1, config_response(10'd9, CFG_TRANSMIT, {25'd0, transmit[56:0]}),
+         "transmit read conn 9 later");
+    wait_drained("transmit state later");
+
+    // Scales 14 and 7 stored as written, seen by a segment right behind the write and read back
+    receive_write(10'd20, 32'h1000_0000, 20'hFFFFF, 4'd14, 4'd14, 8'd0);
+    segment(10'd20, 32'h1000_0000, 16'd100, 1);
+    receive_read(10'd20, 1);
+    wait_drained("scale 14");
+    receive_write(10'd22, 32'h2000_0000, 20'hFFFFF, 4'd7, 4'd7, 8'd0);
+    segment(10'd22, 32'h2000_0000, 16'd100, 1);
+    receive_read(10'd22, 1);
+    wait_drained("scale 7");
+
+    // Scale 15: an acceptable segment 1, 2, 3 and 8 cycles after the write, each advertising window >> 14
+    foreach (write_gaps[i]) begin
+      int gap;
+      gap = write_gaps[i];
+      receive_write(10'd21, 32'h3000_0000 + 32'(gap << 20), 20'hFFFFF - 20'(gap * 4099), 4'd15, 4'd14, 8'(gap));
+      segment(10'd21, 32'h3000_0000 + 32'(gap << 20), 16'(200 * gap), gap);
+      wait_drained($sformatf("scale 15, segment %0d cycles after the write", gap));
+    end
+
+    // Scale 15: segments 1, 2 and 3 cycles after the write back to back, then a credit and a duplicate
+    receive_write(10'd21, 32'hFFFF_FF00, 20'h7FFFF, 4'd15, 4'd14, 8'd200);
+    segment(10'd21, 32'hFFFF_FF00, 16'h0100, 1);
+    segment(10'd21, 32'h0000_0000, 16'h4000, 1);
+    segment(10'd21, 32'h0000_4000, 16'h0010, 1);
+    credit(10'd21, 20'h8_0000, 1);
+    segment(10'd21, 32'h0000_3FFF, 16'h0001, 1);
+    receive_read(10'd21, 1);
+    wait_drained("scale 15, back-to-back records");
+
+    // Scale 15: a credit to saturation right behind the write and a duplicate, then after another write a segment,
+    // a credit and an over-window segment
+    receive_write(10'd21, 32'h0040_0000, 20'h0_4000, 4'd15, 4'd14, 8'd0);
+    credit(10'd21, 20'hF_FFFF, 1);
+    segment(10'd21, 32'h003F_FFF0, 16'h0010, 2);
+    segment(10'd21, 32'h0040_0000, 16'hFFFF, 3);
+    receive_write(10'd21, 32'h0040_0000, 20'h0_C000, 4'd15, 4'd14, 8'd0, 4);
+    segment(10'd21, 32'h0040_0000, 16'h0100, 1);
+    credit(10'd21, 20'h0_0100, 2);
+    segment(10'd21, 32'h0040_0100, 16'hC001, 1);
+    wait_drained("scale 15, credit and duplicate");
+
+    // Scale 15 read back 1, 2 and 3 cycles after the write, then later
+    for (int gap = 1; gap <= 3; gap++) begin
+      receive_write(10'd23, 32'hCAFE_0000 + 32'(gap), 20'hABCDE, 4'd15, 4'd14, 8'(gap * 17));
+      receive_read(10'd23, gap);
+      wait_drained($sformatf("scale 15, read %0d cycles after the write", gap));
+    end
+    repeat (40) @(negedge clk);
+    receive_read(10'd23);
+    receive_read(10'd21);
+    receive_read(10'd20);
+    receive_read(10'd22);
+    wait_drained("later reads");
+
+    // A scale of 15 in a connection of every receive bank, each read back
+    for (int bank = 0; bank < 8; bank++) begin
+      receive_write(10'(64 + bank), 32'(bank), 20'(bank * 1000 + 65536), 4'd15, 4'd14, 8'(bank));
+      segment(10'(64 + bank), 32'(bank), 16'd1, 1);
+    end
+    for (int bank = 0; bank < 8; bank++)
+      receive_read(10'(64 + bank));
+    wait_drained("every receive bank");
+
+    $display("bench: %0d ACK descriptors and %0d configuration responses checked", acks_checked, responses_checked);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("bench: %0d errors", errors);
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tests/netlist/reset_tb.sv b/tests/netlist/reset_tb.sv
index 105f212..c43cf65 100644
--- a/tests/netlist/reset_tb.sv
+++ b/tests/netlist/reset_tb.sv
@@ -187,7 +187,7 @@ module reset_tb;
   task automatic check_idcode(input string label);
     logic [31:0] value;
     tap_read_idcode(value);
-    if (value !== toe_pkg::IDCODE) begin
+    if (value !== 32'h20E7_0001) begin
       fail($sformatf("%s: IDCODE read %h", label, value));
     end else begin
       $display("%s: IDCODE %h", label, value);
diff --git a/tests/unit/hdr_tb.sv b/tests/unit/hdr_tb.sv
index 8bbb684..16830fe 100644
--- a/tests/unit/hdr_tb.sv
+++ b/tests/unit/hdr_tb.sv
@@ -276,6 +276,7 @@ module hdr_tb;
   int unsigned  last_accept = 0;
   int unsigned  count_steps = 0;
   int unsigned  duplicates = 0;
+  int unsigned  scale_caps = 0;
 
   function automatic logic [15:0] advertise(input logic [19:0] window, input logic [3:0] scale);
     logic [19:0] shifted;
@@ -309,7 +310,7 @@ module hdr_tb;
 
   function automatic logic [31:0] global_value(input logic [9:0] addr);
     case (addr)
-      REG_ID:         return {16'h70E1, 8'h01, 8'(NUM_CONTEXTS)};
+      REG_ID:         return {16'h70E1, 8'h02, 8'(NUM_CONTEXTS)};
       REG_STATUS:     return {29'd0, bist_quiesce & ~bist_active, bist_active, ports_open};
       REG_VIOLATIONS: return 32'(model_violations);
       REG_SHORT:      return 32'(model_short);
@@ -384,7 +385,13 @@ module hdr_tb;
               exp_desc_q.push_back(config_desc(conn, CFG_RECEIVE, {1'b0, w}));
               exp_accept_q.push_back(at);
             end else begin
-              rx_state[conn] = r[63:0];
+              // Scales above 14 are stored as 14 (RFC 7323, section 2.3)
+              w = r[63:0];
+              if (w[RS_SCALE_HI:RS_SCALE_LO] == 4'd15) begin
+                w[RS_SCALE_HI:RS_SCALE_LO] = 4'd14;
+                scale_caps++;
+              end
+              rx_state[conn] = w;
             end
           end
           CFG_TRANSMIT: begin
@@ -784,6 +791,11 @@ module hdr_tb;
   int config_percent = 0;
   int tx_config_percent = 0;
 
+  // Draw scale 15 in about a quarter of the writes, where the cap applies, and 0 to 15 evenly otherwise
+  function automatic logic [3:0] random_scale(input int unsigned value);
+    return (value[5:4] == 2'd0) ? 4'd15 : value[3:0];
+  endfunction
+
   function automatic logic [127:0] random_record();
     logic [9:0]  conn;
     logic [63:0] w;
@@ -809,7 +821,7 @@ module hdr_tb;
       flavour = draw(TRAFFIC) % 6;
       case (flavour)
         0: return rec_config(conn, CFG_RECEIVE, 1'b1, '0);
-        1: return rec_config(conn, CFG_RECEIVE, 1'b0, {32'd0, rx_word(draw(TRAFFIC), 20'(draw(TRAFFIC) % 200000), 4'(draw(TRAFFIC)), 8'(draw(TRAFFIC)))});
+        1: return rec_config(conn, CFG_RECEIVE, 1'b0, {32'd0, rx_word(draw(TRAFFIC), 20'(draw(TRAFFIC) % 200000), random_scale(draw(TRAFFIC)), 8'(draw(TRAFFIC)))});
         2: return rec_config(REG_ID, CFG_GLOBAL, 1'b1, '0);
         3: return rec_config(REG_SCRATCH, CFG_GLOBAL, 1'b0, {64'd0, draw(TRAFFIC)});
         4: return rec_config(REG_SCRATCH, CFG_GLOBAL, 1'b1, '0);
@@ -1069,6 +1081,8 @@ module hdr_tb;
 
   // Side descriptors with headers
   task automatic side_run(input int count);
+    int unsigned caps_before;
+    caps_before = scale_caps;
     sink_mode = 1;
     ordered_percent = 8;
     tx_config_percent = 4;
@@ -1085,6 +1099,9 @@ module hdr_tb;
     tx_ready_percent = 100;
     sink_mode = 0;
     drain("side");
+    if (scale_caps == caps_before) begin
+      fail("the random receive-state writes never drew scale 15");
+    end
   endtask
 
   // Side descriptors with a gapless header stream
@@ -1209,6 +1226,7 @@ module hdr_tb;
         $display("latency %0d: %0d descriptors", i, latency_histogram[i]);
       end
     end
+    $display("scale: %0d receive-state writes of scale 15 stored as 14", scale_caps);
     $display("summary: %0d headers, %0d header descriptors, %0d side descriptors, %0d ordered operations, %0d transmit-state requests, %0d of %0d errors delivered, %0d duplicates, %0d read requests counted",
              accepted, acks_seen, side_seen, ops_taken, tx_requests, errors_delivered, errors_sent, duplicates, count_steps);
     if (errors == 0) begin
diff --git a/tests/unit/mbist_tb.sv b/tests/unit/mbist_tb.sv
index 7102ecc..3c3fb96 100644
--- a/tests/unit/mbist_tb.sv
+++ b/tests/unit/mbist_tb.sv
@@ -555,7 +555,7 @@ module mbist_tb;
     reset_all();
     tap_shift_dr(32, 32'd0, dr_captured);
     $display("IDCODE after trst_n: %h", dr_captured);
-    if (dr_captured !== IDCODE) begin
+    if (dr_captured !== 32'h20E7_0001) begin
       fail("IDCODE after trst_n");
     end
     tap_shift_ir(IR_BYPASS, ir_captured);
@@ -585,7 +585,7 @@ module mbist_tb;
     end
     tap_reset_by_tms();
     tap_shift_dr(32, 32'd0, dr_captured);
-    if (dr_captured !== IDCODE) begin
+    if (dr_captured !== 32'h20E7_0001) begin
       fail("IDCODE after five TMS-high clocks");
     end
     tap_shift_ir(IR_MBIST_CTRL, ir_captured);
