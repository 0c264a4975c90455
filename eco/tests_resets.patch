--- a/tb/bimini_cir_tb.sv
+++ b/tb/bimini_cir_tb.sv
@@ -831,7 +831,7 @@
     spacing  = 0.0;
 
     if (!$value$plusargs("test=%s", test)) fail("no +test=NAME given");
-    path = {"build/eco1/tests/cases/", test, ".txt"};
+    path = {"build/patched/tests/cases/", test, ".txt"};
     file = $fopen(path, "r");
     if (file == 0) fail({"cannot read ", path});
     $display("bench: %s", path);
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -348,12 +348,12 @@
     return code, signs
 
 
-def fresh(run, settings, seed):
+def fresh(run, settings, seed, arm=0):
     """Core reset and a new configuration, so that every case starts from a known state."""
     run.reset(CORE | FLUSH_COMMAND | FLUSH_SAMPLE)
     run.reset_done()
     run.block.reset_core()
-    return setup(run, settings, seed)
+    return setup(run, settings, seed, arm=arm)
 
 
 def random_words(rng, count):
@@ -869,6 +869,30 @@
     run.results(3 * frame_time(run))
     run.end()
 
+    # A one-beat status record in test mode keeps res_tlast, although every
+    # result FIFO entry loads on each scan_clk edge
+    run.case("test_mode_status_last")
+    run.traffic(fill=0, seed=66)
+    run.reset(CORE | FLUSH_COMMAND | FLUSH_SAMPLE)
+    run.reset_done()
+    run.block.reset_core()
+    settings = quick()
+    run.send(packets.config(**settings))
+    run.send(packets.code(signals.random_code(settings["k"], seed=66)))
+    run.send(packets.template(signals.default_template()))
+    run.send(packets.raw(0xFF, 0, []))
+    run.settle()
+    run.test_mode(True)
+    beats = run.send(packets.status())
+    if beats != [(0x5A07_0001_0000_0000, True)]:
+        raise ValueError("test_mode_status_last: the model gives another status record")
+    run.settle(ns=4000, timeout=4000)
+    run.results(20_000)
+    run.test_mode(False)
+    run.send(packets.status())
+    run.results()
+    run.end()
+
     return run
 
 
@@ -959,9 +983,114 @@
     run.send(packets.status())
     run.results(3 * frame_time(run))
     run.end()
+
+    # host_rst_n 200 ns after part of a CODE, TEMPLATE or SIGNS packet is
+    # taken. The header still waits in the command buffer, behind a frame or
+    # behind slow ARM packets, except in the last case, where it has reached
+    # the parser.
+    cut = quick(segments=1, n_acc=40)
+    cut_in_frame(run, "host_reset_cut_code", cut, "code", kept=7, seed=76)
+    cut_in_frame(run, "host_reset_cut_template", cut, "template", kept=2, seed=77)
+    cut_in_frame(run, "host_reset_cut_signs", cut, "signs", kept=0, seed=78)
+    cut_when_idle(run, "host_reset_cut_code_idle", cut, "code", kept=1, arms=4, seed=79)
+    cut_when_idle(run, "host_reset_cut_code_parsed", cut, "code", kept=7, arms=0, seed=80)
     return run
 
 
+def target_packet(target, code, signs):
+    if target == "code":
+        return packets.code(code)
+    if target == "template":
+        return packets.template(signals.default_template())
+    return packets.signs(0, signs[0])
+
+
+def target_valid(fields, target):
+    if target == "code":
+        return fields["code_ok"]
+    if target == "template":
+        return fields["tpl_ok"]
+    return fields["sign_ok"][0]
+
+
+def cut_packet(run, packet, kept, ahead=()):
+    """Whole packets ahead, then the header and kept payload words without cmd_tlast.
+
+    host_rst_n falls 200 ns after the last word is taken. Records expected
+    before this line would be optional across the reset.
+    """
+    words = packet[:1 + kept]
+    run.reset(HOST | FLUSH_COMMAND, "c", sum(len(earlier) for earlier in ahead) + len(words), 200_000)
+    for earlier in ahead:
+        run.offer(earlier)
+    run.offer(words, last=False)
+    return words
+
+
+def model_cut(run, ahead, words):
+    for earlier in ahead:
+        run.block.packet(earlier)
+    for word in words:
+        run.block.command(word, False)
+    run.block.reset_host()
+
+
+def refused_until_loaded(run, target, packet):
+    """STATUS shows the target invalid, ARM is refused, and a well-formed packet loads the target again."""
+    status = packets.status()
+    invalid = records.decode(run.send(status))
+    run.send(packets.arm(1))
+    refused = records.decode(run.send(status))
+    if target_valid(invalid, target) or refused["arm_ref"] != 1:
+        raise ValueError(f"{target}: the model keeps the target of a cut packet valid")
+    run.settle()
+    run.results()
+
+    run.send(packet)
+    run.send(packets.arm(1))
+    loaded = records.decode(run.send(status))
+    if not target_valid(loaded, target) or loaded["arm_ref"] != 0:
+        raise ValueError(f"{target}: the model does not load the target again")
+    run.settle()
+    run.results()
+
+
+def cut_in_frame(run, name, settings, target, kept, seed):
+    run.case(name)
+    run.traffic(fill=1, seed=seed)
+    code, signs = fresh(run, settings, seed=seed, arm=1)
+    words = words_for(run, code, signs, run.rng)
+    frame = run.frame(words)
+    run.drain(len(words) - 40)
+    packet = target_packet(target, code, signs)
+    taken = cut_packet(run, packet, kept)
+
+    # The frame's record comes whole, and the cut packet counts after it
+    run.accept(frame, words)
+    model_cut(run, [], taken)
+    run.reset_done()
+    run.results(3 * frame_time(run))
+    refused_until_loaded(run, target, packet)
+    run.end()
+
+
+def cut_when_idle(run, name, settings, target, kept, arms, seed):
+    run.case(name)
+    run.traffic(fill=1, seed=seed)
+    code, signs = fresh(run, settings, seed=seed, arm=None)
+    packet = target_packet(target, code, signs)
+
+    # Each ARM waits for the armed handshake with the sample side before the
+    # next header is taken, which keeps the cut header in the buffer past
+    # the reset. No marker is sent.
+    ahead = [packets.arm(0)] * arms
+    model_cut(run, ahead, cut_packet(run, packet, kept, ahead))
+    run.reset_done()
+    run.delay(1000)
+    refused_until_loaded(run, target, packet)
+    run.end()
+
+
 # ----------------------------------------------------------------------------
 # Minimum-length resets swept across transfers between clocks
 # ----------------------------------------------------------------------------
