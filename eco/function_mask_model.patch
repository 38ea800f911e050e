Function mask (FMASK at 0x00C), release 1.1: the reference model, its tests, the case generator
and the messages model. make eco-sources applies it with patch -p1 to the copy under build/eco/src.

--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -77,6 +77,8 @@
         self.stimulus.append(stimulus_word(OP_APB_WRITE, value & 0xFFFFFFFF, address))
         if address >= m.REG_MSIX:
             self.engine.table_write((address - m.REG_MSIX) >> 4, (address >> 2) & 3, value)
+        if address == m.REG_FMASK:
+            self.engine.fmask_write(value)
         if address == m.REG_STATUS:
             if value & 1:
                 self.engine.seq_error = False
--- a/model/hif_model.py
+++ b/model/hif_model.py
@@ -19,6 +19,7 @@
 REG_ID = 0x000
 REG_CONFIG = 0x004
 REG_STATUS = 0x008
+REG_FMASK = 0x00C
 REG_WEIGHT = 0x010
 REG_SENSOR_LIMIT = 0x040
 REG_SENSOR = 0x044
@@ -178,6 +179,7 @@
     num_classes: int = NUM_CLASSES
     table: list = field(default_factory=lambda: [TableEntry() for _ in range(TABLE_ENTRIES)])
     pending: set = field(default_factory=set)
+    function_mask: bool = False
     seq_error: bool = False
     kind_error: bool = False
     expected_seq: int = None
@@ -191,11 +193,12 @@
 
     # CORE RESET
 
-    # STATUS[1:0] live in the core, so the core reset clears them and an APB
-    # reset alone leaves them as they are.
+    # STATUS[1:0] and FMASK live in the core, so the core reset clears them and
+    # an APB reset alone leaves them as they are.
     def reset_core(self):
         self.table = [TableEntry() for _ in range(TABLE_ENTRIES)]
         self.pending = set()
+        self.function_mask = False
         self.expected_seq = None
         self.seq_error = False
         self.kind_error = False
@@ -234,7 +237,7 @@
 
     def _interrupt(self, write):
         entry = self.table[write.vector]
-        if entry.mask:
+        if entry.mask or self.function_mask:
             self.pending.add(write.vector)
             return
         self.release_tlps.append(self._message(write.vector, write.tc, write.arrival))
@@ -257,10 +260,23 @@
         else:
             was_masked = entry.mask
             entry.mask = value & 1
-            if was_masked and not entry.mask and vector in self.pending:
+            if was_masked and not entry.mask and not self.function_mask and vector in self.pending:
                 self.pending.discard(vector)
                 self.release_tlps.append(self._message(vector, 0, -1))
 
+    # Clearing FMASK sends every pending vector whose own mask is clear, lowest first
+    def fmask_write(self, value):
+        was_set = self.function_mask
+        self.function_mask = bool(value & 1)
+        if was_set and not self.function_mask:
+            for vector in sorted(self.pending):
+                if not self.table[vector].mask:
+                    self.pending.discard(vector)
+                    self.release_tlps.append(self._message(vector, 0, -1))
+
+    def fmask(self):
+        return int(self.function_mask)
+
     def table_read(self, vector, dword):
         entry = self.table[vector]
         return [entry.address & 0xFFFFFFFC, entry.address >> 32, entry.data, entry.mask][dword]
--- a/model/messages.m
+++ b/model/messages.m
@@ -7,7 +7,7 @@
   POOL_HEADER: 2;      -- controller's pool per class
   POOL_DATA: 3;        -- in data credits
   CPL_CHECK_DATA: 2;   -- completion need as checked
-  APB_ACCESSES: 3;     -- accesses software makes to the vector
+  APB_ACCESSES: 4;     -- accesses software makes to the vector and FMASK
 
 type
   write_id_t: 0..WRITES-1;
@@ -79,7 +79,7 @@
 
   head_state_t: enum { EMPTY, LOADING, HELD, REQUEST };
 
-  apb_op_t: enum { MASK, UNMASK, MOVE };
+  apb_op_t: enum { MASK, UNMASK, MOVE, FMASK_SET, FMASK_CLEAR };
 
 var
   -- packet core and the checker's record of every write
@@ -116,6 +116,7 @@
   table_version: version_t;
   table_mask: boolean;
   table_pending: boolean;
+  function_mask: boolean;
 
   -- software on APB
   apb_left: 0..APB_ACCESSES;
@@ -125,6 +126,7 @@
   held_data: array [class_t] of 0..POOL_DATA;
   accepted: array [write_id_t] of boolean;
   interrupts_sent: 0..WRITES;
+  unsent: 0..WRITES;   -- interrupts dropped since the last pending TLP
 
 -- FUNCTIONS
 
@@ -170,6 +172,22 @@
   return count;
 end;
 
+function vector_masked(): boolean;
+begin
+  return table_mask | function_mask;
+end;
+
+function pending_ready(): boolean;
+begin
+  return table_pending & !vector_masked();
+end;
+
+-- A vector that can be sent from its pending bit goes ahead of the queue head.
+function head_may_go(): boolean;
+begin
+  return !pending_ready();
+end;
+
 function tlp_need(t: tlp_t): 1..2;
 begin
   if t.kind = DATA then
@@ -251,6 +269,14 @@
   undefine head_version;
 end;
 
+procedure drop_head();
+begin
+  table_pending := true;
+  unsent := unsent + 1;
+  write[cpl[0]].state := DONE;
+  pop_cpl();
+end;
+
 procedure free_slot(s: slot_t);
 begin
   assert !slot_free[s] "slot freed twice";
@@ -270,6 +296,7 @@
   tx := t;
   if t.kind = INTERRUPT then
     assert !table_mask "interrupt presented while its vector is masked";
+    assert !function_mask "interrupt presented while the function mask is set";
     assert t.version = table_version "interrupt presented with a replaced address";
   end;
 end;
@@ -321,10 +348,12 @@
   table_version := 0;
   table_mask := false;
   table_pending := false;
+  function_mask := false;
 
   apb_left := APB_ACCESSES;
 
   interrupts_sent := 0;
+  unsent := 0;
 end;
 
 -- PACKET CORE
@@ -530,30 +559,26 @@
 end;
 
 rule "completion head is released"
-  head = HELD & earlier_data_accepted(cpl[0])
+  head = HELD & earlier_data_accepted(cpl[0]) & head_may_go()
 ==>
 begin
-  if write[cpl[0]].kind = INTERRUPT & table_mask then
-    table_pending := true;
-    write[cpl[0]].state := DONE;
-    pop_cpl();
+  if write[cpl[0]].kind = INTERRUPT & vector_masked() then
+    drop_head();
   else
     head := REQUEST;
   end;
 end;
 
 rule "masked interrupt leaves the request"
-  head = REQUEST & write[cpl[0]].kind = INTERRUPT & table_mask
+  head = REQUEST & write[cpl[0]].kind = INTERRUPT & vector_masked()
 ==>
 begin
-  table_pending := true;
-  write[cpl[0]].state := DONE;
-  pop_cpl();
+  drop_head();
 end;
 
 rule "arbiter grants the completion head"
   head = REQUEST & reader.step = IDLE & !tx.valid
-  & !(write[cpl[0]].kind = INTERRUPT & table_mask)
+  & !(write[cpl[0]].kind = INTERRUPT & vector_masked())
   & header[write[cpl[0]].class] >= 1 & data[write[cpl[0]].class] >= CPL_CHECK_DATA
 ==>
 var t: tlp_t;
@@ -584,11 +609,13 @@
 
 -- A pending interrupt goes with TC 0, so in class 0.
 rule "arbiter grants the pending interrupt"
-  table_pending & !table_mask & reader.step = IDLE & !tx.valid
+  pending_ready() & reader.step = IDLE & !tx.valid
   & header[0] >= 1 & data[0] >= CPL_CHECK_DATA
 ==>
 var t: tlp_t;
 begin
+  assert unsent > 0 "interrupt sent from a pending bit that no interrupt set";
+  unsent := 0;
   header[0] := header[0] - 1;
   data[0] := data[0] - 1;
   undefine t;
@@ -620,6 +647,10 @@
     table_mask := true;
   case UNMASK:
     table_mask := false;
+  case FMASK_SET:
+    function_mask := true;
+  case FMASK_CLEAR:
+    function_mask := false;
   case MOVE:
     table_version := 1 - table_version;
     -- the held copy and a read in flight take the new value too
@@ -713,7 +744,7 @@
   & reader.step = IDLE & !tx.valid & !fc.valid
   & (forall c: class_t do window_count[c] = 0 & held_header[c] = 0 end)
   & (forall v: write_id_t do write[v].state = DONE end)
-  & (!table_pending | table_mask)
+  & (!table_pending | table_mask | function_mask)
 ==>
 begin
 end;
@@ -730,3 +761,9 @@
 
 invariant "no more interrupt messages than interrupt writes"
   interrupts_sent <= interrupts_written();
+
+invariant "a dropped interrupt leaves its pending bit set"
+  unsent > 0 -> table_pending;
+
+invariant "the function mask holds no release from the queue"
+  function_mask & head = HELD & earlier_data_accepted(cpl[0]) -> head_may_go();
--- a/model/test_hif_model.py
+++ b/model/test_hif_model.py
@@ -1,3 +1,5 @@
+import pytest
+
 import hif_model as m
 
 
@@ -117,6 +119,116 @@
     assert engine.release_tlps[1].tc == 4
 
 
+# FUNCTION MASK
+
+def program_vector(engine, vector, address, data, mask):
+    engine.table_write(vector, 0, address & 0xFFFFFFFF)
+    engine.table_write(vector, 1, address >> 32)
+    engine.table_write(vector, 2, data)
+    engine.table_write(vector, 3, mask)
+
+
+def test_function_mask_register():
+    engine = m.Engine()
+    assert m.REG_FMASK == 0x00C
+    assert engine.fmask() == 0
+    engine.fmask_write(0xFFFF_FFFF)
+    assert engine.fmask() == 1
+    engine.fmask_write(0xFFFF_FFFE)
+    assert engine.fmask() == 0
+
+
+def test_function_mask_holds_every_vector():
+    engine = m.Engine()
+    program_vector(engine, 40, 0x1_FEE0_0010, 0xAAAA_0040, 0)
+    program_vector(engine, 7, 0xFEE0_0024, 0xBBBB_0007, 0)
+    engine.fmask_write(1)
+    make_write(engine, m.KIND_INTERRUPT, 0, 0, 3, 1, vector=40)
+    make_write(engine, m.KIND_INTERRUPT, 0, 0, 5, 2, vector=7)
+    make_write(engine, m.KIND_INTERRUPT, 0, 0, 5, 3, vector=7)
+    assert engine.release_tlps == []
+    assert (engine.pba(0), engine.pba(1)) == (1 << 7, 1 << 8)
+    assert engine.table_read(40, 3) == 0 and engine.table_read(7, 3) == 0
+
+    # one TLP for each vector, lowest first, TC 0
+    engine.fmask_write(0)
+    assert [tlp.start for tlp in engine.release_tlps] == [0xFEE0_0024, 0x1_FEE0_0010]
+    assert [tlp.tc for tlp in engine.release_tlps] == [0, 0]
+    assert engine.release_tlps[0].payload == bytes([0x07, 0x00, 0xBB, 0xBB])
+    assert (engine.pba(0), engine.pba(1)) == (0, 0)
+
+
+@pytest.mark.parametrize("last", ["vector", "function"])
+def test_both_masks_cleared(last):
+    engine = m.Engine()
+    program_vector(engine, 5, 0xFEE0_0000, 0x55, 1)
+    engine.fmask_write(1)
+    make_write(engine, m.KIND_INTERRUPT, 0, 0, 2, 1, vector=5)
+    if last == "vector":
+        engine.fmask_write(0)
+    else:
+        engine.table_write(5, 3, 0)
+    assert engine.release_tlps == []
+    assert engine.pba(0) == 1 << 5
+    if last == "vector":
+        engine.table_write(5, 3, 0)
+    else:
+        engine.fmask_write(0)
+    assert len(engine.release_tlps) == 1
+    assert engine.release_tlps[0].tc == 0
+    assert engine.pba(0) == 0
+
+
+def test_function_mask_leaves_completions():
+    engine = m.Engine()
+    program_vector(engine, 2, 0xFEE0_0040, 9, 0)
+    engine.fmask_write(1)
+    make_write(engine, m.KIND_DATA, 0x100, 64, 1, 0)
+    make_write(engine, m.KIND_INTERRUPT, 0, 0, 1, 1, vector=2)
+    make_write(engine, m.KIND_COMPLETION, 0x48, 4, 1, 2)
+    assert [tlp.kind for tlp in engine.release_tlps] == [m.KIND_COMPLETION]
+    data = engine.data_tlps[1][0]
+    assert m.check_order(engine, [data, engine.release_tlps[0]]) == []
+
+
+def test_entry_rewritten_under_function_mask():
+    engine = m.Engine()
+    program_vector(engine, 12, 0xFEE0_0000, 0x1111_0000, 0)
+    engine.fmask_write(1)
+    make_write(engine, m.KIND_INTERRUPT, 0, 0, 4, 1, vector=12)
+    program_vector(engine, 12, 0x2_0000_1008, 0x5555_0012, 0)
+    assert engine.release_tlps == []
+    engine.fmask_write(0)
+    assert engine.release_tlps[0].start == 0x2_0000_1008
+    assert engine.release_tlps[0].payload == bytes([0x12, 0x00, 0x55, 0x55])
+
+
+def test_function_mask_alone_sends_nothing():
+    engine = m.Engine()
+    program_vector(engine, 3, 0xFEE0_0000, 0x33, 0)
+    engine.fmask_write(1)
+    engine.fmask_write(1)
+    engine.fmask_write(0)
+    engine.fmask_write(0)
+    assert engine.release_tlps == []
+    assert engine.pba(0) == 0
+    make_write(engine, m.KIND_INTERRUPT, 0, 0, 6, 1, vector=3)
+    assert [tlp.tc for tlp in engine.release_tlps] == [6]
+
+
+def test_core_reset_clears_function_mask():
+    engine = m.Engine()
+    program_vector(engine, 8, 0xFEE0_0000, 0x88, 0)
+    engine.fmask_write(1)
+    make_write(engine, m.KIND_INTERRUPT, 0, 0, 1, 1, vector=8)
+    engine.reset_core()
+    assert engine.fmask() == 0
+    assert engine.pba(0) == 0
+    program_vector(engine, 8, 0xFEE0_0000, 0x88, 0)
+    make_write(engine, m.KIND_INTERRUPT, 0, 0, 1, 0, vector=8)
+    assert [tlp.tc for tlp in engine.release_tlps] == [1]
+
+
 def test_credit_ledger():
     ledger = m.CreditLedger()
     ledger.grant(2, 1, 4)
