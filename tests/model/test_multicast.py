import unittest

import ipp_model as m
from support import connected_model, payload, tag, unicast_cell

COPIES = [(200, 1, tag(0, 3)), (201, 2, tag(2, 4)), (202, 3, tag(0, 5))]


class CopyListTest(unittest.TestCase):

    def test_entry_layout(self):
        entry = m.copy_entry(0xABC, 0xDEF0, 0x2A, 0x1F5, last=True)
        self.assertEqual(m.decode_copy(entry),
                         {"outgoing": 0xABCDEF0, "tag": 0x2A, "next": 0x1F5, "last": 1})
        self.assertEqual(entry & 0xFFFFF, 0)

    def test_copies_in_list_order(self):
        model = connected_model()
        model.add_multicast(5, 50, COPIES, first_index=40)
        data = payload(9)
        model.core.arrive(m.cell_words(m.make_cell(5, 50, data, pt=1, clp=1)))
        sent = model.core.drain()
        self.assertEqual([c.tag for c in sent], [c[2] for c in COPIES])
        self.assertEqual([c.words[1] for c in sent],
                         [(((vpi << 16) | vci) << 4) | 0x3 for vpi, vci, _ in COPIES])
        self.assertTrue(all(c.words[0] >> 25 & 1 for c in sent))
        self.assertEqual({c.slot for c in sent}, {0})
        self.assertTrue(all(c.words[2:] == sent[0].words[2:] for c in sent))
        # copy k + 1 is queued only once copy k has left, a cell time after its grant
        self.assertEqual([c.cell_time for c in sent], [0, 2, 4])
        self.assertEqual(len(model.core.free), m.SLOTS)

    def test_recycled_copy_ahead_of_new_arrival(self):
        model = connected_model([(1, 1, 9, 9, tag(2, 1))])
        model.add_multicast(5, 50, COPIES, first_index=40)
        model.core.arrive(unicast_cell(5, 50))
        model.cell_time([10])
        model.auto_take = False
        model.fifo.offer(unicast_cell(1, 1, 7))
        model.cell_time([10])
        model.take_cells()
        self.assertEqual(list(model.core.classes[2]), [0, 1])


class GenerationTest(unittest.TestCase):

    def test_counts_per_generation(self):
        model = connected_model()
        model.add_multicast(5, 50, COPIES[:2], first_index=40)
        for seed in range(3):
            model.core.arrive(unicast_cell(5, 50, seed))
        self.assertEqual(model.read(0x030), 3)
        model.write(0x004, 0x2)
        model.core.arrive(unicast_cell(5, 50, 9))
        self.assertEqual(model.read(0x030), 3 | (1 << 16))
        model.core.drain()
        self.assertEqual(model.read(0x030), 0)

    def test_change_under_traffic(self):
        # R3: new list, lookup pointed at it, generation toggled, old entries
        # freed only once generation 0 reads zero; no queued copy is misrouted
        model = connected_model()
        model.add_multicast(5, 50, COPIES, first_index=40)
        new_copies = [(300, 1, tag(0, 6)), (301, 2, tag(1, 7))]
        order = []
        for seed in range(6):
            model.core.arrive(unicast_cell(5, 50, seed))
            request, cell = model.cell_time([10])
            if cell:
                order.append((cell.words[1] >> 4, cell.words[2]))
        model.add_multicast(5, 50, new_copies, first_index=100)
        model.write(0x004, 0x2)
        for seed in range(6, 10):
            model.core.arrive(unicast_cell(5, 50, seed))
        self.assertNotEqual(model.read(0x030) & 0x1FF, 0)
        while model.read(0x030) & 0x1FF:
            request, cell = model.cell_time([10])
            if cell:
                order.append((cell.words[1] >> 4, cell.words[2]))
        for index in range(40, 43):
            model.write_entry(4, index, 0)
        for cell in model.core.drain():
            order.append((cell.words[1] >> 4, cell.words[2]))
        self.assertEqual(model.core.violations, [])

        old = {(vpi << 16) | vci for vpi, vci, _ in COPIES}
        new = {(vpi << 16) | vci for vpi, vci, _ in new_copies}
        first_words = {seed: int.from_bytes(payload(seed)[:4], "big") for seed in range(10)}
        for seed in range(10):
            routes = [route for route, word in order if word == first_words[seed]]
            self.assertEqual(set(routes), old if seed < 6 else new, seed)
            self.assertEqual(len(routes), 3 if seed < 6 else 2, seed)

    def test_rewriting_an_entry_in_use_is_flagged(self):
        model = connected_model()
        model.add_multicast(5, 50, COPIES, first_index=40)
        model.core.arrive(unicast_cell(5, 50))
        model.write_entry(4, 41, m.copy_entry(999, 9, 0, last=True))
        self.assertEqual(model.core.violations, [("copy list entry rewritten while in use", 41)])


if __name__ == "__main__":
    unittest.main()
