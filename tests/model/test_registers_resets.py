import unittest

import ipp_model as m
from support import connected_model, plain_cells, tag, unicast_cell

CONNECTION = (1, 10, 100, 1000, tag(0, 1))


class RegisterTest(unittest.TestCase):

    def setUp(self):
        self.model = m.IppModel()

    def test_id_and_unmapped(self):
        self.assertEqual(self.model.read(0x000), 0x1A7F0100)
        self.assertEqual(self.model.read(0x003), 0x1A7F0100)
        self.assertEqual(self.model.write(0x040, 0xFFFFFFFF), "OKAY")
        self.assertEqual(self.model.read(0x040), 0)
        self.assertEqual(self.model.read(0x014), 0)
        self.assertEqual(self.model.read(0x2000), 0)

    def test_strobes(self):
        self.model.write(0x024, 0x11223344)
        self.model.write(0x024, 0xAABBCCDD, strb=0b0101)
        self.assertEqual(self.model.read(0x024), 0x11BB33DD)
        self.model.write(0x028, 0xFFFFFFFF, strb=0b1000)
        self.assertEqual(self.model.read(0x028), 0xFF000000)

    def test_irq_status_write_one_to_clear(self):
        self.model.core.irq_status = 0xF
        self.assertEqual(self.model.irq(), 0)
        self.model.write(0x010, 0x4)
        self.assertEqual(self.model.irq(), 1)
        self.model.write(0x00C, 0x5)
        self.assertEqual(self.model.read(0x00C), 0xA)
        self.assertEqual(self.model.irq(), 0)

    def test_table_access(self):
        entry = m.lookup_entry(3, 4, 5, 6, 7)
        self.model.write_entry(2, 0x1AB, entry)
        self.model.write(0x024, 0)
        self.assertEqual(self.model.read_entry(2, 0x1AB), entry)
        self.model.write_entry(4, 0x1FF, m.copy_entry(1, 2, 3, 4))
        self.assertEqual(self.model.read_entry(4, 0x1FF), m.copy_entry(1, 2, 3, 4))
        self.assertEqual(self.model.read(0x02C), 0)

    def test_both_command_bits_write(self):
        self.model.write(0x020, (1 << 9) | 5)
        self.model.write(0x024, 0x12345678)
        self.model.write(0x028, 0x80000000)
        self.model.write(0x02C, 3)
        self.assertEqual(self.model.core.lookup[1][5], 0x8000000012345678)

    def test_unused_tables(self):
        for table in (5, 6, 7):
            self.model.write_entry(table, 1, 0xFFFF)
            self.model.write(0x024, 0x5555)
            self.assertEqual(self.model.read_entry(table, 1), 0)

    def test_control(self):
        self.model.write(0x004, 0x2)
        self.assertEqual(self.model.read(0x004), 0x2)
        self.model.write(0x004, 0x0, strb=0b0010)
        self.assertEqual(self.model.read(0x004), 0x2)

    def test_counters_wrap(self):
        self.model.core.counters["CNT_MISS"] = 0xFFFFFFFF
        self.model.core.arrive(unicast_cell(9, 9))
        self.assertEqual(self.model.read(0x114), 0)

    def test_status(self):
        model = connected_model([CONNECTION])
        self.assertEqual(model.read(0x008), 0x1)
        model.drive(m.lane_streams(m.scramble_cells(plain_cells(9, 1, 10))))
        self.assertEqual(model.read(0x008), 0x1 | 0x2 | (2 << 2))
        self.assertEqual(model.read(0x100), 2)


class MemoryTestTest(unittest.TestCase):

    def test_outstanding_request_is_served(self):
        model = connected_model([CONNECTION])
        for seed in range(3):
            model.core.arrive(unicast_cell(1, 10, seed))
        _, cell = model.cell_time([11], memory_test_cycle=5)
        self.assertIsNotNone(cell)
        self.assertEqual(model.read(0x008) & 0x30, 0x10)
        request, _ = model.cell_time([11])
        self.assertIsNone(request)
        self.assertEqual(model.read(0x008) & 0x70, 0x20)
        self.assertEqual(model.core.counters["CNT_TX_CELLS"], 1)

    def test_restart_after_test(self):
        model = connected_model([CONNECTION])
        model.add_multicast(5, 50, [(1, 1, 0), (2, 2, 0)], first_index=7)
        model.core.arrive(unicast_cell(5, 50))
        model.core.arrive(unicast_cell(9, 9))
        model.write(0x004, 0x1)
        self.assertEqual(model.read(0x004), 0)
        self.assertEqual(model.read(0x008) & 0x70, 0x20)
        self.assertEqual(model.read(0x00C) & m.IRQ_MBIST_DONE, 1)
        self.assertEqual(model.read(0x030), 0)
        self.assertEqual(model.read(0x114), 1)
        self.assertEqual(model.read_entry(0, m.hash_set((1 << 16) | 10)), 0)
        self.assertEqual(model.read_entry(4, 7), 0)
        self.assertEqual(model.core.arrive(unicast_cell(1, 10)), "miss")
        self.assertEqual(sorted(model.core.free), list(range(m.SLOTS)))
        self.assertEqual(model.core.cell_time_index, 0)

    def test_partly_received_cell_is_abandoned(self):
        model = connected_model([CONNECTION])
        cycles = m.lane_streams(m.scramble_cells(plain_cells(10, 1, 10)))
        # stop the lanes 20 bytes into the last cell
        stop = (53 * 9 + 20) // 4
        model.drive(cycles[:stop])
        self.assertEqual(model.core.counters["CNT_RX_CELLS"], 2)
        model.write(0x004, 0x1)
        self.assertEqual(model.read(0x008) & 0x30, 0x20)
        model.drive(cycles[stop:])
        self.assertEqual(model.core.counters["CNT_RX_CELLS"], 3)
        self.assertEqual(model.core.counters["CNT_MISS"], 0)
        self.assertEqual(model.read(0x030), 0)

    def test_no_cell_taken_while_pending(self):
        model = connected_model([CONNECTION])
        model.core.arrive(unicast_cell(1, 10))
        model.cell_time([11], memory_test_cycle=2)
        with self.assertRaises(m.ModelRuleError):
            model.core.arrive(unicast_cell(1, 10))


class ResetTest(unittest.TestCase):

    def test_core_reset(self):
        model = connected_model([CONNECTION])
        model.core.arrive(unicast_cell(1, 10))
        model.core.arrive(unicast_cell(9, 9))
        model.write(0x004, 0x2)
        response = model.core_reset(pending=("write", 0x02C, 1))
        self.assertEqual(response, ("SLVERR", 0))
        self.assertEqual(model.read(0x114), 0)
        self.assertEqual(model.read(0x004), 0)
        self.assertEqual(model.core.arrive(unicast_cell(1, 10)), "miss")
        self.assertEqual(model.cell_time([11]), (None, None))

    def test_line_reset_keeps_queued_cells(self):
        model = connected_model([CONNECTION])
        cycles = m.lane_streams(m.scramble_cells(plain_cells(12, 1, 10)))
        model.drive(cycles[:120])
        self.assertEqual(model.core.counters["CNT_RX_CELLS"], 2)
        model.line_reset()
        self.assertEqual(model.read(0x008) & 0xE, 0)
        model.drive(cycles[120:])
        self.assertEqual(len(model.core.drain()), 2)
        self.assertEqual(sorted(model.core.free), list(range(m.SLOTS)))

    def test_axi_reset(self):
        model = connected_model()
        model.write(0x020, 3)
        model.write(0x024, 0x77)
        model.write(0x028, 0x80000000)
        self.assertIsNone(model.axi_reset(("write", 0x02C, 1), passed_to_core=True))
        self.assertEqual(model.core.lookup[0][3], 0x8000000000000077)
        self.assertEqual(model.read(0x024), 0x77)


if __name__ == "__main__":
    unittest.main()
