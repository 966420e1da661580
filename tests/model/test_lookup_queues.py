import unittest

import ipp_model as m
from support import connected_model, payload, tag, unicast_cell


class HashTest(unittest.TestCase):

    def test_worked_examples(self):
        # VPI 0x123, VCI 0x4567: key 0x1234567, 0x167 ^ 0x1A2 ^ 0x048 ^ 0 = 0x08D
        self.assertEqual(m.hash_set(0x1234567), 0x08D)
        self.assertEqual(m.hash_set(0x8000000), 0x001)
        self.assertEqual(m.hash_set(0xFFFFFFF), 0x1FE)
        self.assertEqual(m.hash_set(0x0000200), 0x001)


class LookupTest(unittest.TestCase):

    def test_entry_layout(self):
        entry = m.lookup_entry(0xABC, 0x1234, 0x555, 0x6666, 0x2D)
        self.assertEqual(entry >> 63, 1)
        self.assertEqual((entry >> 51) & 0xFFF, 0xABC)
        self.assertEqual((entry >> 35) & 0xFFFF, 0x1234)
        self.assertEqual((entry >> 23) & 0xFFF, 0x555)
        self.assertEqual((entry >> 7) & 0xFFFF, 0x6666)
        self.assertEqual((entry >> 1) & 0x3F, 0x2D)
        self.assertEqual(entry & 1, 0)

    def test_first_valid_matching_way(self):
        model = m.IppModel()
        key_set = m.hash_set((7 << 16) | 70)
        model.write_entry(0, key_set, m.lookup_entry(7, 70, 1, 1, 0, valid=False))
        model.write_entry(1, key_set, m.lookup_entry(7, 71, 2, 2, 0))
        model.write_entry(2, key_set, m.lookup_entry(7, 70, 3, 3, 0))
        model.write_entry(3, key_set, m.lookup_entry(7, 70, 4, 4, 0))
        self.assertEqual(model.core.arrive(unicast_cell(7, 70)), "queued")
        cell = model.core.drain()[0]
        self.assertEqual(cell.words[1] >> 4, (3 << 16) | 3)

    def test_miss_keeps_the_slot(self):
        model = connected_model([(1, 1, 2, 2, 0)])
        self.assertEqual(model.core.arrive(unicast_cell(1, 2)), "miss")
        self.assertEqual(model.core.counters["CNT_MISS"], 1)
        self.assertEqual(len(model.core.free), m.SLOTS)

    def test_no_slot_wins_over_miss(self):
        model = connected_model([(1, 1, 2, 2, 0)])
        for seed in range(m.SLOTS):
            self.assertEqual(model.core.arrive(unicast_cell(1, 1, seed)), "queued")
        self.assertEqual(model.core.arrive(unicast_cell(1, 1)), "no_slot")
        self.assertEqual(model.core.arrive(unicast_cell(9, 9)), "no_slot")
        self.assertEqual(model.core.counters["CNT_NO_SLOT"], 2)
        self.assertEqual(model.core.counters["CNT_MISS"], 0)
        self.assertTrue(model.read(0x00C) & m.IRQ_CELL_DROP)

    def test_slots_return_to_the_free_list(self):
        model = connected_model([(1, 1, 2, 2, tag(1, 3))])
        for seed in range(300):
            model.core.arrive(unicast_cell(1, 1, seed))
        sent = model.core.drain()
        self.assertEqual(len(sent), m.SLOTS)
        self.assertEqual(sorted(model.core.free), list(range(m.SLOTS)))


class FifoTest(unittest.TestCase):

    def test_cell_needs_thirteen_free_entries(self):
        model = connected_model([(1, 1, 2, 2, 0)])
        model.auto_take = False
        cells = m.scramble_cells([m.make_cell(1, 1, payload(i)) for i in range(11)])
        model.drive(m.lane_streams(cells))
        # cells 7 to 10 pass: two fit in 32 entries, the other two are dropped whole
        self.assertEqual(model.core.counters["CNT_RX_CELLS"], 4)
        self.assertEqual(model.core.counters["CNT_FIFO_DROP"], 2)
        self.assertEqual(model.fifo.used(), 26)
        self.assertEqual(model.take_cells(), ["queued", "queued"])


class InternalCellTest(unittest.TestCase):

    def test_words_of_a_unicast_cell(self):
        model = connected_model([(0x012, 0x0345, 0xFED, 0xCBA9, tag(2, 5))])
        data = payload(4)
        model.core.arrive(m.cell_words(m.make_cell(0x012, 0x0345, data, pt=5, clp=1)))
        request, cell = model.cell_time([11])
        self.assertEqual(request.tag, 0x25)
        self.assertEqual(cell.first_word_cycle, 15)
        self.assertEqual(cell.words[0], (0x25 << 26) | (2 << 23))
        self.assertEqual(cell.words[1], (0xFED << 20) | (0xCBA9 << 4) | 0xB)
        self.assertEqual(b"".join(w.to_bytes(4, "big") for w in cell.words[2:]), data)
        self.assertEqual(len(cell.words), m.FABRIC_WORDS)

    def test_fabric_slices(self):
        cycles = m.fabric_cycles([0x11223344, 0x55667788])
        self.assertEqual(cycles, [(0x11223344, 0xF), (0x55667788, 0)])

    def test_word0_layout(self):
        word = m.slot_word0(0xABCDEF1, 0x9, 0x3A, 1, 0x155, 1, 1)
        self.assertEqual(word >> 36, 0xABCDEF1)
        self.assertEqual((word >> 32) & 0xF, 0x9)
        self.assertEqual((word >> 26) & 0x3F, 0x3A)
        self.assertEqual((word >> 14) & 0xFFF, (1 << 11) | (0x155 << 2) | (1 << 1) | 1)
        self.assertEqual(word & 0x3FFF, 0)


if __name__ == "__main__":
    unittest.main()
