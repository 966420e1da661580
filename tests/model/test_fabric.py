import unittest

import ipp_model as m
from support import connected_model, tag, unicast_cell

PORT_A = (1, 10, 100, 1000, tag(0, 1))
PORT_B = (1, 11, 101, 1001, tag(1, 2))
PORT_C = (1, 12, 102, 1002, tag(3, 7))
PORT_D = (1, 13, 103, 1003, tag(2, 4))


def queue(model, connection, count, seed=0):
    for number in range(count):
        assert model.core.arrive(unicast_cell(connection[0], connection[1], seed + number)) == "queued"


class GrantWindowTest(unittest.TestCase):

    def setUp(self):
        self.model = connected_model([PORT_A])
        queue(self.model, PORT_A, 4)

    def test_window_edges(self):
        for cycle in (10, 13):
            request, cell = self.model.cell_time([cycle])
            self.assertIsNotNone(cell)
            self.assertEqual(cell.first_word_cycle - m.CELL_TIME * request.cell_time, cycle + 4)

    def test_grants_outside_the_window(self):
        for cycle in (0, 9, 14, 17):
            request, cell = self.model.cell_time([cycle])
            self.assertIsNotNone(request)
            self.assertIsNone(cell)
        self.assertEqual(self.model.core.counters["CNT_GRANT_IGN"], 4)
        self.assertEqual(self.model.core.counters["CNT_REQ_LAPSED"], 4)

    def test_second_grant_ignored(self):
        _, cell = self.model.cell_time([9, 11, 12])
        self.assertEqual(cell.grant_cycle, 11)
        self.assertEqual(self.model.core.counters["CNT_GRANT_IGN"], 2)
        self.assertEqual(self.model.core.counters["CNT_TX_CELLS"], 1)

    def test_grant_without_request(self):
        model = connected_model([PORT_A])
        request, cell = model.cell_time([11])
        self.assertIsNone(request)
        self.assertEqual(model.core.counters["CNT_GRANT_IGN"], 1)
        self.assertEqual(model.core.counters["CNT_REQ_LAPSED"], 0)


class ThroughputTest(unittest.TestCase):
    """R1: back-to-back cells go out one per cell time."""

    def test_back_to_back_unicast(self):
        model = connected_model([PORT_A])
        queue(model, PORT_A, 40)
        sent = model.core.drain(grant_cycle=13)
        starts = [cell.first_word_cycle for cell in sent]
        self.assertEqual(len(sent), 40)
        self.assertEqual({b - a for a, b in zip(starts, starts[1:])}, {m.CELL_TIME})
        self.assertEqual([r.cell_time for r in model.core.requests], list(range(40)))

    def test_back_to_back_multicast(self):
        model = connected_model([PORT_A])
        model.add_multicast(2, 20, [(200, 1, tag(0, 3)), (201, 2, tag(0, 4))], first_index=8)
        for seed in range(20):
            model.core.arrive(unicast_cell(2, 20, seed))
            model.core.arrive(unicast_cell(PORT_A[0], PORT_A[1], 100 + seed))
        sent = model.core.drain()
        cycles = [cell.first_word_cycle for cell in sent]
        self.assertEqual(len(sent), 60)
        self.assertEqual(cycles, [m.CELL_TIME * n + 14 for n in range(60)])


class RequestTest(unittest.TestCase):

    def test_lone_cells_with_two_tags(self):
        # R2: each request is a pulse in its own cell time with its own tag
        model = connected_model([PORT_A, PORT_B])
        queue(model, PORT_A, 1)
        first, _ = model.cell_time([12])
        idle, _ = model.cell_time()
        queue(model, PORT_B, 1)
        second, _ = model.cell_time([12])
        self.assertEqual((first.cell_time, first.tag), (0, PORT_A[4]))
        self.assertIsNone(idle)
        self.assertEqual((second.cell_time, second.tag), (2, PORT_B[4]))

    def test_lapse_then_higher_class(self):
        # R4: a class 3 request lapses and the class 0 cell behind it goes next
        model = connected_model([PORT_A, PORT_C])
        queue(model, PORT_C, 1)
        first, cell = model.cell_time([])
        queue(model, PORT_A, 1)
        second, cell = model.cell_time([10])
        self.assertEqual(first.cls, 3)
        self.assertEqual(second.cls, 0)
        self.assertEqual(cell.tag, PORT_A[4])
        self.assertEqual(model.core.counters["CNT_REQ_LAPSED"], 1)

    def test_blocked_class_zero_does_not_hold_back_class_one(self):
        model = connected_model([PORT_A, PORT_B])
        queue(model, PORT_A, 3)
        queue(model, PORT_B, 3, seed=10)
        classes = []
        for _ in range(6):
            request, _ = model.cell_time([11] if model.core.choose_class() == 1 else [])
            classes.append(request.cls)
        self.assertEqual(classes, [0, 1, 0, 1, 0, 1])
        self.assertEqual(model.core.counters["CNT_TX_CELLS"], 3)

    def test_rotation_wraps_and_skips_empty_classes(self):
        model = connected_model([PORT_A, PORT_D, PORT_C])
        queue(model, PORT_D, 1)
        queue(model, PORT_C, 1)
        first, _ = model.cell_time([])
        second, _ = model.cell_time([])
        queue(model, PORT_A, 1)
        third, _ = model.cell_time([])
        fourth, _ = model.cell_time([12])
        self.assertEqual([r.cls for r in (first, second, third, fourth)], [2, 3, 0, 2])
        self.assertEqual(model.core.start_class, 0)

    def test_start_class_kept_without_request(self):
        model = connected_model([PORT_A, PORT_B])
        queue(model, PORT_A, 1)
        model.cell_time([])
        self.assertEqual(model.core.start_class, 1)
        model.core.classes[0].clear()
        model.core.cell_time([])
        self.assertEqual(model.core.start_class, 1)

    def test_after_grant_search_starts_at_zero(self):
        # class 1 lapses, so the search starts at 2 and wraps to class 0
        model = connected_model([PORT_A, PORT_B])
        queue(model, PORT_B, 1)
        model.cell_time([])
        queue(model, PORT_A, 2)
        classes = [model.cell_time([10])[0].cls for _ in range(3)]
        self.assertEqual(classes, [0, 0, 1])


if __name__ == "__main__":
    unittest.main()
