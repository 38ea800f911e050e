Sensor alarm output enable (SENSOR_CTRL[1]), release 1.2: the reference model and its tests.
make alarm-sources applies it with patch -p1 after release 1.1's patches to the copy under build/alarm/src.

--- a/model/hif_model.py
+++ b/model/hif_model.py
@@ -31,7 +31,10 @@
 ID_VALUE = 0x4D484946
 WEIGHT_DEFAULT = 16
 SENSOR_LIMIT_DEFAULT = 0x00C003C0
-SENSOR_CTRL_DEFAULT = 1
+SENSOR_ENABLE = 1 << 0
+SENSOR_ALARM_ENABLE = 1 << 1
+SENSOR_CTRL_BITS = SENSOR_ENABLE | SENSOR_ALARM_ENABLE
+SENSOR_CTRL_DEFAULT = SENSOR_ENABLE | SENSOR_ALARM_ENABLE
 
 
 def write_beats(kind, length):
@@ -292,6 +295,63 @@
         return int(self.seq_error) | (int(self.kind_error) << 1)
 
 
+@dataclass
+class SensorAlarm:
+    # The APB side's sensor registers, one pclk edge at a time. edge() takes the codes that the sensor
+    # shows at the edge and the register write whose access edge it is. An APB reset alone touches this,
+    # and the core reset leaves it as it is.
+
+    control: int = SENSOR_CTRL_DEFAULT
+    alarm: int = 0
+    port: int = 0
+    temp_limit: int = SENSOR_LIMIT_DEFAULT & 0x3FF
+    droop_limit: int = (SENSOR_LIMIT_DEFAULT >> 16) & 0xFF
+    sample_taken: bool = False
+    temp: int = 0
+    droop: int = 0
+
+    def edge(self, temp, droop, write=None, preset=False):
+        sampling = bool(self.control & SENSOR_ENABLE)
+        over = 0
+        if self.sample_taken and self.temp >= self.temp_limit:
+            over |= 1
+        if self.sample_taken and self.droop >= self.droop_limit:
+            over |= 2
+        if sampling:
+            self.temp, self.droop = temp, droop
+
+        if preset:
+            self.control = SENSOR_CTRL_DEFAULT
+            self.alarm = 0
+            self.port = 0
+            self.temp_limit = SENSOR_LIMIT_DEFAULT & 0x3FF
+            self.droop_limit = (SENSOR_LIMIT_DEFAULT >> 16) & 0xFF
+            self.sample_taken = False
+            return
+
+        address, value = write if write else (None, 0)
+        cleared = value & 3 if address == REG_ALARM else 0
+        self.alarm = (self.alarm & ~cleared) | over
+        if address == REG_SENSOR_CTRL:
+            self.control = value & SENSOR_CTRL_BITS
+        if address == REG_SENSOR_LIMIT:
+            self.temp_limit = value & 0x3FF
+            self.droop_limit = (value >> 16) & 0xFF
+        self.sample_taken = sampling
+        self.port = int(self.alarm != 0 and bool(self.control & SENSOR_ALARM_ENABLE))
+
+    def read(self, address):
+        if address == REG_ALARM:
+            return self.alarm
+        if address == REG_SENSOR_CTRL:
+            return self.control
+        if address == REG_SENSOR:
+            return (self.droop << 16) | self.temp
+        if address == REG_SENSOR_LIMIT:
+            return (self.droop_limit << 16) | self.temp_limit
+        raise ValueError(f"no sensor register at {address:#x}")
+
+
 class CreditLedger:
 
     def __init__(self, num_classes=NUM_CLASSES):
--- a/model/test_hif_model.py
+++ b/model/test_hif_model.py
@@ -229,6 +229,115 @@
     assert [tlp.tc for tlp in engine.release_tlps] == [1]
 
 
+# SENSOR ALARM
+
+HIGH = 1000
+LOW = 100
+
+
+def sensor_edges(sensor, count, temp=LOW, write=None, droop=10):
+    ports = []
+    for number in range(count):
+        sensor.edge(temp, droop, write if number == 0 else None)
+        ports.append(sensor.port)
+    return ports
+
+
+# ALARM bits are made with sampling on and the output off, then the control value is written
+def sensor_state(control, alarm, temp):
+    sensor = m.SensorAlarm()
+    sensor_edges(sensor, 3, LOW, (m.REG_SENSOR_CTRL, 1))
+    sensor_edges(sensor, 3, LOW, (m.REG_ALARM, 3))
+    sensor_edges(sensor, 3, HIGH if alarm & 1 else LOW, None, 200 if alarm & 2 else 10)
+    sensor_edges(sensor, 3, LOW, (m.REG_SENSOR_CTRL, control))
+    sensor_edges(sensor, 3, temp)
+    assert sensor.alarm == alarm | (1 if temp == HIGH and control & 1 else 0)
+    return sensor
+
+
+def test_sensor_control_defaults():
+    sensor = m.SensorAlarm()
+    assert m.SENSOR_CTRL_DEFAULT == 3
+    assert sensor.read(m.REG_SENSOR_CTRL) == 3
+    sensor.edge(LOW, 10, (m.REG_SENSOR_CTRL, 0xFFFF_FFFE))
+    assert sensor.read(m.REG_SENSOR_CTRL) == 2
+    sensor.edge(LOW, 10, (m.REG_SENSOR_CTRL, 0x1))
+    sensor.edge(LOW, 10, preset=True)
+    assert sensor.read(m.REG_SENSOR_CTRL) == 3
+
+
+def test_first_event_raises_the_port():
+    sensor = m.SensorAlarm()
+    sensor_edges(sensor, 3)
+    assert sensor_edges(sensor, 3, HIGH) == [0, 1, 1]
+
+
+def test_release_one_write_turns_the_output_off():
+    sensor = sensor_state(0, 0, HIGH)
+    assert sensor_edges(sensor, 6, HIGH, (m.REG_SENSOR_CTRL, 1)) == [0] * 6
+    assert sensor.alarm == 1
+    assert sensor_edges(sensor, 2, HIGH, (m.REG_SENSOR_CTRL, 3)) == [1, 1]
+
+
+@pytest.mark.parametrize("written", [1, 3])
+def test_enable_written_at_an_event(written):
+    sensor = sensor_state(3 if written == 1 else 1, 0, LOW)
+    sensor.edge(HIGH, 10)
+    sensor.edge(HIGH, 10, (m.REG_SENSOR_CTRL, written))
+    assert sensor.alarm == 1
+    assert sensor.port == (written >> 1)
+
+
+@pytest.mark.parametrize("clear", [1, 3])
+def test_clear_then_enable(clear):
+    sensor = sensor_state(1, 3, LOW)
+    sensor.edge(LOW, 10, (m.REG_ALARM, clear))
+    sensor.edge(LOW, 10)
+    sensor.edge(LOW, 10, (m.REG_SENSOR_CTRL, 3))
+    assert sensor.alarm == 3 & ~clear
+    assert sensor.port == int(clear != 3)
+
+
+def test_enable_then_clear():
+    sensor = sensor_state(3, 3, LOW)
+    assert sensor.port == 1
+    sensor.edge(LOW, 10, (m.REG_SENSOR_CTRL, 1))
+    assert sensor.port == 0
+    sensor.edge(LOW, 10)
+    sensor.edge(LOW, 10, (m.REG_ALARM, 1))
+    assert (sensor.alarm, sensor.port) == (2, 0)
+
+
+@pytest.mark.parametrize("start", range(4))
+@pytest.mark.parametrize("value", range(4))
+def test_every_control_value(start, value):
+    sensor = sensor_state(start, 0, HIGH)
+    ports = sensor_edges(sensor, 4, HIGH, (m.REG_SENSOR_CTRL, value))
+    kept = start & 1
+    later = (start | value) & 1
+    enabled = value >> 1
+    assert ports == [kept & enabled, kept & enabled, later & enabled, later & enabled]
+    assert sensor.read(m.REG_ALARM) == later
+    assert sensor.read(m.REG_SENSOR_CTRL) == value
+
+
+def test_apb_reset_turns_the_output_on():
+    sensor = sensor_state(1, 1, HIGH)
+    sensor.edge(HIGH, 10, preset=True)
+    assert (sensor.alarm, sensor.port, sensor.control) == (0, 0, 3)
+    sensor_edges(sensor, 1, HIGH)
+    assert sensor.alarm == 0
+    assert sensor_edges(sensor, 1, HIGH) == [1]
+
+
+def test_core_reset_leaves_the_sensor():
+    engine = m.Engine()
+    sensor = sensor_state(1, 1, HIGH)
+    engine.reset_core()
+    assert sensor_edges(sensor, 3, HIGH) == [0, 0, 0]
+    assert sensor.read(m.REG_SENSOR_CTRL) == 1
+
+
 def test_credit_ledger():
     ledger = m.CreditLedger()
     ledger.grant(2, 1, 4)
