import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from rep_model import (  # noqa: E402
    META_BITS,
    RepModel,
    entry_fields,
    field,
    make_entry,
    make_meta,
    meta_fields,
    pack,
    table_index,
    table_tag,
)

# a one-cycle reset in cycle 0 leaves reset in cycle 4, and the sweep covers cycles 4 to 131
LAST_SWEEP = 131
READY = LAST_SWEEP + 1


class Bench:
    def __init__(self, win_depth=64):
        self.model = RepModel(win_depth)
        self.cycle = 0
        self.inputs = defaultdict(dict)
        self.seen = {}

    def drive(self, cycle, **ports):
        assert cycle >= self.cycle
        for name, value in ports.items():
            if name == "rst_n":
                self.inputs[cycle][name] = value
            else:
                self.inputs[cycle][name] = self.inputs[cycle].get(name, 0) | value

    def run_to(self, cycle):
        while self.cycle < cycle:
            self.seen[self.cycle] = (self.model.outputs(), self.model.defined())
            inputs = dict(self.inputs.pop(self.cycle, {}))
            inputs.setdefault("rst_n", 1)
            self.model.step(inputs)
            self.cycle += 1

    def out(self, cycle):
        self.run_to(cycle + 1)
        return self.seen[cycle][0]

    def defined(self, cycle):
        self.run_to(cycle + 1)
        return self.seen[cycle][1]

    def group(self, cycle, pc, pregs, valid=0x3F, elig=0, dst=(0, 1, 2, 3, 4, 5), hist=0, ren_valid=1, noalias=0):
        assert "dec_valid" not in self.inputs[cycle] and "ren_valid" not in self.inputs[cycle + 3]
        self.drive(cycle, dec_valid=1, dec_pc=pc, dec_hist=hist, dec_lane_valid=valid,
                   dec_lane_elig=elig, dec_lane_dst=pack(dst, 6), dec_lane_noalias=noalias)
        self.drive(cycle + 3, ren_valid=ren_valid, ren_preg=pack(pregs, 8))
        return cycle + 6

    def predict(self, lane, pc, distance, confidence=3, dst=None, hist=0, table=1, useful=0):
        dst = lane if dst is None else dst
        entry = make_entry(table_tag(pc, hist, dst, table), distance, confidence, useful)
        self.model.load_entry(lane, table, table_index(pc, hist, table), entry)

    def config(self, cycle, address, data):
        assert "dec_valid" not in self.inputs[cycle]
        self.drive(cycle, dec_valid=1, dec_cfg=1, dec_pc=address, dec_hist=data)

    def commit(self, cycle, *slots):
        buses = defaultdict(int)
        for k, slot in enumerate(slots):
            meta = make_meta(slot["seq"], slot.get("provider", 0), slot.get("distance", 0),
                             slot.get("confidence", 0), slot.get("useful", (0, 0, 0)))
            buses["cm_valid"] |= 1 << k
            buses["cm_elig"] |= slot.get("elig", 0) << k
            buses["cm_pc"] |= slot.get("pc", 0) << (48 * k)
            buses["cm_hist"] |= slot.get("hist", 0) << (64 * k)
            buses["cm_lane"] |= slot.get("lane", 0) << (3 * k)
            buses["cm_dst"] |= slot.get("dst", 0) << (6 * k)
            buses["cm_result"] |= slot["result"] << (64 * k)
            buses["cm_meta"] |= meta << (META_BITS * k)
        self.drive(cycle, **buses)


def started(depth=64):
    bench = Bench(depth)
    bench.drive(0, rst_n=0)
    bench.run_to(READY)
    return bench


def result(outputs):
    """Alias mask, final registers and records of a result."""
    pregs = [field(outputs["ali_preg"], j, 8) for j in range(6)]
    metas = [meta_fields(field(outputs["ali_meta"], j, META_BITS)) for j in range(6)]
    return outputs["ali_lane_alias"], pregs, metas


def entry(bench, lane, table, pc, hist=0):
    return entry_fields(bench.model.table_entry(lane, table, table_index(pc, hist, table)))


def fill_window(bench, cycle, groups):
    """Groups of six unaliased lanes, sequence numbers from 0, each lane's register 100 + seq."""
    for g in range(groups):
        bench.group(cycle + g, 0x40 + g, [100 + 6 * g + j for j in range(6)])
    return cycle + groups


# alias resolution

def test_chain_collapse_through_earlier_lanes():
    bench = started()
    a = READY
    bench.group(a, 0x10, [10, 11, 12, 13, 14, 15])

    # lane 0 reads seq 4 through the window, the others reach it or lane 2 through earlier lanes
    bench.predict(0, 0x20, 2)
    bench.predict(1, 0x20, 1)
    bench.predict(3, 0x20, 2)
    bench.predict(4, 0x20, 2)
    bench.predict(5, 0x20, 1)
    done = bench.group(a + 1, 0x20, [20, 21, 22, 23, 24, 25], elig=0b111011)

    alias, pregs, metas = result(bench.out(done))
    assert bench.out(done)["ali_valid"] == 1
    assert alias == 0b111011
    assert pregs == [14, 14, 22, 14, 22, 22]
    assert metas[0] == (6, 1, 2, 3, (0, 0, 0))
    assert [meta[0] for meta in metas] == [6, 7, 8, 9, 10, 11]
    bench.run_to(done + 1)
    assert bench.model.count(14) == 3
    assert bench.model.count(22) == 2


def test_window_offset_beyond_depth():
    bench = started(32)
    cycle = fill_window(bench, READY, 7)

    # next is 42, so offset 32 reaches seq 10, the oldest entry still in the window
    pc = 0x77
    for lane, distance in ((0, 32), (1, 33), (2, 35), (4, 37), (5, 36)):
        bench.predict(lane, pc, distance)
    done = bench.group(cycle, pc, [200, 201, 202, 203, 204, 205], elig=0x3F)

    alias, pregs, _ = result(bench.out(done))
    assert alias == 0b100011
    assert pregs == [110, 110, 202, 203, 204, 111]


def test_window_target_reallocated_in_group():
    bench = started()
    a = READY
    bench.group(a, 0x10, [10, 11, 12, 13, 14, 15])

    # register 12 comes back as lane 0 of the next group
    bench.predict(2, 0x21, 6)
    bench.predict(3, 0x21, 5)
    reuse = bench.group(a + 1, 0x21, [12, 31, 32, 33, 34, 35], elig=0b001100)

    # the entry of seq 2 is now invalid although the following group does not hold register 12
    bench.predict(0, 0x22, 10)
    bench.predict(1, 0x22, 9)
    after = bench.group(a + 2, 0x22, [40, 41, 42, 43, 44, 45], elig=0b000011)

    alias, pregs, _ = result(bench.out(reuse))
    assert alias == 0b001000
    assert pregs == [12, 31, 32, 14, 34, 35]
    alias, pregs, _ = result(bench.out(after))
    assert alias == 0b000010
    assert pregs == [40, 14, 42, 43, 44, 45]
    assert bench.model.window_entry(2) is None
    assert bench.model.window_entry(6) == 12


def test_noalias_lane_keeps_its_record():
    bench = started()
    c = READY
    bench.group(c, 0x10, [10, 11, 12, 13, 14, 15])

    # lane 1 repeats lane 0, which is predicted but held back
    bench.predict(0, 0x20, 1, confidence=7)
    bench.predict(1, 0x20, 1)
    refetched = bench.group(c + 1, 0x20, [20, 21, 0, 0, 0, 0], valid=0b11, elig=0b11, noalias=0b1)
    plain = bench.group(c + 2, 0x20, [30, 31, 0, 0, 0, 0], valid=0b11, elig=0b11)

    alias, pregs, metas = result(bench.out(refetched))
    assert (alias, pregs[:2]) == (0b10, [20, 20])
    assert metas[0] == (6, 1, 1, 7, (0, 0, 0))
    alias, pregs, metas = result(bench.out(plain))
    assert (alias, pregs[:2]) == (0b11, [20, 20])
    assert metas[0] == (8, 1, 1, 7, (0, 0, 0))


def test_noalias_commit_lowers_confidence():
    bench = started()
    pc, hist = 0x20, 0x3C
    bench.predict(0, pc, 1, confidence=7, hist=hist)
    bench.group(READY, 0x10, [10, 0, 0, 0, 0, 0], valid=0b1)
    refetched = bench.group(READY + 1, pc, [20, 0, 0, 0, 0, 0], valid=0b1, elig=0b1, hist=hist, noalias=0b1)
    alias, _, metas = result(bench.out(refetched))
    assert alias == 0 and metas[0] == (1, 1, 1, 7, (0, 0, 0))

    # the result differs from the producer's, so the provider loses one step
    cycle = refetched + 1
    bench.commit(cycle, {"seq": 0, "result": 5},
                 {"seq": 1, "result": 6, "elig": 1, "lane": 0, "pc": pc, "hist": hist, "dst": 0,
                  "provider": 1, "distance": 1, "confidence": 7})
    later = bench.group(cycle + 4, pc, [30, 0, 0, 0, 0, 0], valid=0b1, elig=0b1, hist=hist)
    alias, pregs, metas = result(bench.out(later))
    assert (alias, pregs[0]) == (1, 20)
    assert metas[0] == (2, 1, 1, 6, (0, 0, 0))


def test_sequence_numbers_wrap_at_1024():
    bench = started()
    groups = 171
    for g in range(groups):
        bench.group(READY + g, 0x40, [100 + (6 * g + j) % 64 for j in range(6)])

    # next is 1026 mod 1024, and offset 3 reaches seq 1023
    pc = 0x77
    bench.predict(0, pc, 3)
    done = bench.group(READY + groups, pc, [200, 0, 0, 0, 0, 0], valid=0b1, elig=0b1)

    alias, pregs, metas = result(bench.out(done))
    assert (alias, pregs[0]) == (1, 163)
    assert metas[0][0] == 2
    assert [meta[0] for meta in result(bench.out(done - 1))[2]] == [1020, 1021, 1022, 1023, 0, 1]


# reference counts

def test_count_saturation():
    bench = started()
    a = READY
    bench.group(a, 0x10, [50, 0, 0, 0, 0, 0], valid=0b1)

    bench.predict(0, 0x11, 1)
    bench.predict(1, 0x11, 1)
    two = bench.group(a + 1, 0x11, [51, 52, 0, 0, 0, 0], valid=0b11, elig=0b11)

    # two in flight from the previous group, then same-group lanes
    bench.predict(0, 0x12, 3)
    bench.predict(1, 0x12, 1)
    bench.predict(2, 0x12, 2)
    three = bench.group(a + 2, 0x12, [53, 54, 55, 0, 0, 0], valid=0b111, elig=0b111)

    bench.predict(0, 0x13, 6)
    full = bench.group(a + 3, 0x13, [56, 0, 0, 0, 0, 0], valid=0b1, elig=0b1)

    # one decrement, then aliases through the entry of a refused lane and through the producer's entry
    bench.drive(a + 10, cm_dec_valid=1, cm_dec_preg=50)
    bench.predict(0, 0x14, 3)
    bench.predict(1, 0x14, 8)
    later = bench.group(a + 9, 0x14, [57, 58, 0, 0, 0, 0], valid=0b11, elig=0b11)

    alias, pregs, _ = result(bench.out(two))
    assert (alias, pregs[:2]) == (0b11, [50, 50])
    alias, pregs, _ = result(bench.out(three))
    assert (alias, pregs[:3]) == (0b001, [50, 54, 55])
    alias, pregs, _ = result(bench.out(full))
    assert (alias, pregs[0]) == (0, 56)
    assert bench.model.count(50) == 3
    assert [bench.model.window_entry(seq) for seq in range(7)] == [50, 50, 50, 50, 54, 55, 56]
    bench.run_to(a + 12)
    assert bench.model.count(50) == 2
    alias, pregs, _ = result(bench.out(later))
    assert (alias, pregs[:2]) == (0b11, [54, 50])
    bench.run_to(later + 1)
    assert bench.model.count(50) == 3
    assert bench.model.count(54) == 1


def test_refused_entry_redirects_the_next_group():
    bench = started()
    c = READY
    bench.group(c, 0x10, [60, 0, 0, 0, 0, 0], valid=0b1)

    # three groups fill the count of register 60, the fourth is refused in S5 while the fifth reads its entry in S4,
    # and the fifth is redirected to the fourth's own register
    for g in range(1, 6):
        bench.predict(0, 0x20, 1)
        bench.group(c + g, 0x20, [60 + g, 0, 0, 0, 0, 0], valid=0b1, elig=0b1)
    bench.run_to(c + 10)
    assert [bench.model.window_entry(seq) for seq in (4, 5)] == [60, 60]
    assert result(bench.out(c + 10))[:2] == (0, [64, 0, 0, 0, 0, 0])
    assert [bench.model.window_entry(seq) for seq in (4, 5)] == [64, 64]
    assert result(bench.out(c + 11))[:2] == (1, [64, 0, 0, 0, 0, 0])
    bench.run_to(c + 12)
    assert bench.model.count(60) == 3
    assert bench.model.count(64) == 1


def test_refused_entry_frees_the_held_register():
    bench = started()
    c = READY
    bench.group(c, 0x10, [70, 0, 0, 0, 0, 0], valid=0b1)

    # register 70 is held before the second group's count check, so that group is refused and later groups alias
    # its own register instead of holding the release of 70 in S5
    bench.drive(c + 5, cm_free_valid=1, cm_free_preg=70)
    for g in range(1, 8):
        bench.predict(0, 0x20, 1)
        bench.group(c + g, 0x20, [70 + g, 0, 0, 0, 0, 0], valid=0b1, elig=0b1)
    bench.drive(c + 8, cm_dec_valid=1, cm_dec_preg=70)

    assert result(bench.out(c + 7))[:2] == (1, [70, 0, 0, 0, 0, 0])
    assert result(bench.out(c + 8))[:2] == (0, [72, 0, 0, 0, 0, 0])
    assert [result(bench.out(c + 9 + k))[:2] for k in range(5)] == [(1, [72, 0, 0, 0, 0, 0])] * 3 + [
        (0, [76, 0, 0, 0, 0, 0]), (1, [76, 0, 0, 0, 0, 0])]
    released = [cycle for cycle in range(c + 5, c + 16) if bench.out(cycle)["fl_valid"]]
    assert released == [c + 11]
    assert field(bench.out(c + 11)["fl_preg"], 2, 8) == 70


def test_release_from_held_only():
    bench = started()
    c = READY
    bench.group(c, 0x10, [40, 100, 130, 0, 0, 0], valid=0b111)

    # register 100 is kept by a group in S5 before held is set, register 130 is refused in S5
    bench.predict(0, 0x11, 2)
    kept = bench.group(c + 1, 0x11, [101, 0, 0, 0, 0, 0], valid=0b1, elig=0b1)
    bench.predict(0, 0x12, 2)
    refused = bench.group(c + 2, 0x12, [102, 0, 0, 0, 0, 0], valid=0b1, elig=0b1)
    bench.drive(c + 5, cm_free_valid=0b111, cm_free_preg=pack([40, 100, 130], 8))
    bench.drive(c + 8, cm_dec_valid=1, cm_dec_preg=100)

    bench.run_to(c + 6)
    assert not bench.model.is_held(40)
    bench.run_to(c + 7)
    assert bench.model.is_held(40) and bench.model.is_held(100) and bench.model.is_held(130)
    assert result(bench.out(kept))[0] == 1
    assert result(bench.out(refused))[0] == 0

    released = {cycle: bench.out(cycle)["fl_valid"] for cycle in range(c + 5, c + 14)}
    assert released == {c + 5: 0, c + 6: 0, c + 7: 0, c + 8: 1 << 1, c + 9: 1 << 4, c + 10: 0,
                        c + 11: 1 << 3, c + 12: 0, c + 13: 0}
    assert field(bench.out(c + 8)["fl_preg"], 1, 8) == 40
    assert field(bench.out(c + 9)["fl_preg"], 4, 8) == 130
    assert field(bench.out(c + 11)["fl_preg"], 3, 8) == 100
    assert bench.model.is_free(100) and not bench.model.is_held(100)


def test_lowest_register_of_group_released_first():
    bench = started()
    c = READY
    bench.group(c, 0x10, [37, 33, 0, 0, 0, 0], valid=0b11)
    bench.drive(c + 6, cm_free_valid=0b11, cm_free_preg=pack([37, 33], 8))

    assert field(bench.out(c + 9)["fl_preg"], 1, 8) == 33
    assert bench.out(c + 9)["fl_valid"] == 0b10
    assert field(bench.out(c + 10)["fl_preg"], 1, 8) == 37
    assert bench.out(c + 10)["fl_valid"] == 0b10


# recovery

def test_recovery_voids_result_and_restarts_numbering():
    bench = started()
    c = READY
    bench.group(c, 0x10, [10, 11, 12, 13, 14, 15])
    bench.predict(0, 0x11, 1)
    bench.group(c + 1, 0x11, [20, 21, 22, 23, 24, 25], elig=0b1)
    bench.predict(0, 0x12, 7)
    bench.group(c + 2, 0x12, [30, 31, 32, 33, 34, 35], elig=0b1)
    bench.group(c + 3, 0x13, [60, 0, 0, 0, 0, 0], valid=0b1)
    for g in range(4, 8):
        bench.group(c + g, 0x14, [70 + g, 0, 0, 0, 0, 0], valid=0b1)

    # the result of the group at c + 2 is on ali_* in the recover cycle
    bench.drive(c + 8, ren_recover=1, ren_recover_seq=6)
    bench.predict(0, 0x15, 1)
    kept = bench.group(c + 8, 0x15, [80, 81, 0, 0, 0, 0], valid=0b11, elig=0b1)

    assert result(bench.out(c + 7))[:2] == (0b1, [15, 21, 22, 23, 24, 25])
    voided = bench.out(c + 8)
    assert voided["ali_valid"] == 1 and result(voided)[0] == 0b1
    assert bench.model.next_seq == 6
    assert bench.model.window_entry(6) is None
    assert [bench.out(cycle)["ali_valid"] for cycle in range(c + 9, c + 14)] == [0] * 5
    assert bench.model.count(15) == 1
    assert bench.model.is_free(60)

    alias, pregs, metas = result(bench.out(kept))
    assert (alias, pregs[:2]) == (0b1, [15, 81])
    assert [meta[0] for meta in metas[:2]] == [6, 7]
    bench.drive(kept + 1, cm_dec_valid=0b11, cm_dec_preg=pack([15, 15], 8))
    bench.run_to(kept + 3)
    assert bench.model.count(15) == 0


def test_recovery_invalidates_from_recover_seq():
    bench = started(32)
    cycle = fill_window(bench, READY, 7)
    bench.run_to(cycle + 6)
    assert bench.model.window_entry(6) is None

    # seq 36 to 41 are squashed; seq 4 to 9 had been discarded by them and stay out of reach
    bench.drive(cycle + 6, ren_recover=1, ren_recover_seq=36)
    pc = 0x66
    bench.predict(0, pc, 30)
    bench.predict(1, pc, 27)
    done = bench.group(cycle + 7, pc, [200, 201, 0, 0, 0, 0], valid=0b11, elig=0b11)

    alias, pregs, metas = result(bench.out(done))
    assert (alias, pregs[:2]) == (0b10, [200, 110])
    assert metas[0][0] == 36
    assert bench.model.window_entry(38) is None


def test_recovery_of_more_than_256_destinations():
    bench = started(32)
    pc = 0x50
    bench.predict(4, pc, 4)
    bench.predict(5, pc, 4)

    # 43 groups of four unaliased lanes and two aliased ones, then two lanes: 260 destinations, 174 registers
    for g in range(43):
        bench.group(READY + g, pc, [4 * g, 4 * g + 1, 4 * g + 2, 4 * g + 3, 0, 0], elig=0b110000)
    cycle = bench.group(READY + 43, 0x51, [172, 173, 0, 0, 0, 0], valid=0b11)
    bench.run_to(cycle + 1)
    assert bench.model.next_seq == 260
    assert bench.model.window_entry(259) == 173

    bench.drive(cycle + 1, ren_recover=1, ren_recover_seq=0)
    bench.run_to(cycle + 2)
    assert bench.model.next_seq == 0
    assert all(bench.model.window_entry(seq) is None for seq in range(1024))

    refetch = 0x60
    bench.predict(0, refetch, 1)
    done = bench.group(cycle + 2, refetch, [200, 0, 0, 0, 0, 0], valid=0b1, elig=0b1)
    alias, pregs, metas = result(bench.out(done))
    assert (alias, pregs[0]) == (0, 200)
    assert metas[0][:3] == (0, 1, 1)


def test_recovery_with_empty_range():
    bench = started()
    c = READY
    shown = bench.group(c, 0x10, [10, 11, 12, 13, 14, 0], valid=0b11111)
    bench.group(c + 5, 0x11, [20, 0, 0, 0, 0, 0], valid=0b1)

    # nothing was given after seq 4, so the group in S2 is dropped and no entry is invalidated
    bench.drive(c + 7, ren_recover=1, ren_recover_seq=5)
    bench.predict(0, 0x12, 1)
    kept = bench.group(c + 7, 0x12, [30, 0, 0, 0, 0, 0], valid=0b1, elig=0b1)

    assert [meta[0] for meta in result(bench.out(shown))[2]] == [0, 1, 2, 3, 4, 5]
    bench.run_to(c + 8)
    assert bench.model.next_seq == 5
    assert bench.model.window_entry(4) == 14
    assert bench.out(c + 11)["ali_valid"] == 0
    alias, pregs, metas = result(bench.out(kept))
    assert (alias, pregs[0]) == (1, 14)
    assert metas[0][:3] == (5, 1, 1)


# training

def produce(bench, cycle, commits):
    """One commit a cycle, as (seq, result) pairs, none eligible."""
    for k, (seq, value) in enumerate(commits):
        bench.commit(cycle + k, {"seq": seq, "result": value})
    return cycle + len(commits)


def test_correct_prediction_uses_predicted_distance():
    bench = started()
    pc, hist = 0x345, 0xA5
    bench.predict(2, pc, 6, confidence=3, dst=9, hist=hist, useful=1)
    cycle = produce(bench, READY, [(10, 0), (11, 7), (12, 8), (13, 9), (14, 0), (15, 3)])
    bench.commit(cycle, {"seq": 16, "result": 0, "elig": 1, "lane": 2, "pc": pc, "hist": hist, "dst": 9,
                         "provider": 1, "distance": 6, "confidence": 3, "useful": (1, 0, 0)})

    bench.run_to(cycle + 5)
    assert entry(bench, 2, 1, pc, hist)[1:] == (6, 4, 2, True)
    assert entry(bench, 2, 2, pc, hist)[1] == 0


def test_wrong_prediction_lowers_confidence_and_allocates():
    bench = started()
    pc, hist = 0x345, 0xA5
    cycle = produce(bench, READY, [(10, 0), (11, 7), (12, 8), (13, 9), (14, 0), (15, 3)])
    bench.commit(cycle, {"seq": 16, "result": 0, "elig": 1, "lane": 2, "pc": pc, "hist": hist, "dst": 9,
                         "provider": 1, "distance": 3, "confidence": 3, "useful": (1, 0, 0)})

    bench.run_to(cycle + 5)
    tag, distance, confidence, useful, holds = entry(bench, 2, 1, pc, hist)
    assert (tag, distance, confidence, useful, holds) == (table_tag(pc, hist, 9, 1), 3, 2, 1, True)
    tag, distance, confidence, useful, holds = entry(bench, 2, 2, pc, hist)
    assert (tag, distance, confidence, useful, holds) == (table_tag(pc, hist, 9, 2), 2, 0, 0, True)
    assert entry(bench, 2, 3, pc, hist)[1] == 0


def test_wrong_prediction_at_confidence_0_empties_the_entry():
    bench = started()
    pc, hist = 0x345, 0xA5
    bench.predict(2, pc, 3, confidence=0, dst=9, hist=hist, useful=2)

    # nothing matches the result, so N is 0
    cycle = produce(bench, READY, [(10, 1), (11, 7), (12, 8)])
    bench.commit(cycle, {"seq": 13, "result": 5, "elig": 1, "lane": 2, "pc": pc, "hist": hist, "dst": 9,
                         "provider": 1, "distance": 3, "confidence": 0, "useful": (2, 0, 0)})

    bench.run_to(cycle + 5)
    assert entry(bench, 2, 1, pc, hist) == (table_tag(pc, hist, 9, 1), 0, 0, 2, True)
    assert entry(bench, 2, 2, pc, hist)[1] == 0
    assert entry(bench, 2, 3, pc, hist)[1] == 0
    done = bench.group(cycle + 5, pc, [0] * 6, valid=0b100, elig=0b100, dst=(0, 1, 9, 3, 4, 5), hist=hist)
    alias, _, metas = result(bench.out(done))
    assert alias == 0 and metas[2][1:] == (0, 0, 0, (2, 0, 0))


def test_skipped_commits_train_exact_distance():
    bench = started()
    pc = 0x1234
    value = 0x123456789ABCDEF0
    bench.commit(READY, {"seq": 40, "result": value})
    bench.commit(READY + 1, {"seq": 44, "result": 5},
                 {"seq": 47, "result": value, "elig": 1, "lane": 4, "pc": pc, "dst": 3})

    bench.run_to(READY + 6)
    assert entry(bench, 4, 1, pc)[:4] == (table_tag(pc, 0, 3, 1), 7, 0, 0)


def test_second_slot_matches_first():
    bench = started()
    pc = 0x99
    bench.commit(READY, {"seq": 50, "result": 11}, {"seq": 52, "result": 11, "elig": 1, "lane": 1, "pc": pc})

    bench.run_to(READY + 5)
    assert entry(bench, 1, 1, pc)[1] == 2


def test_hash_distance_taken_modulo_1024():
    pc = 0x66
    value = 0xC0FFEE

    # 259 apart: no match, where eight bits would give distance 3
    bench = started(32)
    bench.commit(READY, {"seq": 100, "result": value})
    bench.commit(READY + 1, {"seq": 359, "result": value, "elig": 1, "lane": 2, "pc": pc})
    bench.run_to(READY + 6)
    assert bench.model.table_entry(2, 1, table_index(pc, 0, 1)) == 0

    # across the wrap of the numbers
    bench = started(32)
    bench.commit(READY, {"seq": 1022, "result": value}, {"seq": 1023, "result": 1})
    bench.commit(READY + 1, {"seq": 1, "result": value, "elig": 1, "lane": 2, "pc": pc})
    bench.run_to(READY + 6)
    assert entry(bench, 2, 1, pc)[1] == 3


def test_training_distance_limited_to_depth():
    pc = 0x55
    value = 0xFEED

    # the first slot reaches seq 0 at distance 32
    bench = started(32)
    cycle = produce(bench, READY, [(0, value)] + [(seq, seq) for seq in range(1, 32)])
    bench.commit(cycle, {"seq": 32, "result": value, "elig": 1, "lane": 0, "pc": pc})
    bench.run_to(cycle + 5)
    assert entry(bench, 0, 1, pc)[1] == 32

    # the second slot would reach it at 33
    bench = started(32)
    cycle = produce(bench, READY, [(0, value)] + [(seq, seq) for seq in range(1, 32)])
    bench.commit(cycle, {"seq": 32, "result": 1000}, {"seq": 33, "result": value, "elig": 1, "lane": 0, "pc": pc})
    bench.run_to(cycle + 5)
    assert bench.model.table_entry(0, 1, table_index(pc, 0, 1)) == 0


def test_aging_keeps_entry_readable():
    bench = started()
    pc, hist, dst = 0x2222, 0x1F0F, 5
    bench.predict(1, pc, 4, confidence=5, dst=dst, hist=hist, table=2, useful=2)
    bench.model.load_entry(1, 3, table_index(pc, hist, 3), make_entry(0x1234, 8, 1, 1))
    cycle = produce(bench, READY, [(20, 77), (21, 1), (22, 2)])
    bench.commit(cycle, {"seq": 23, "result": 77, "elig": 1, "lane": 1, "pc": pc, "hist": hist, "dst": dst,
                         "provider": 1, "distance": 9, "confidence": 2, "useful": (0, 2, 1)})
    bench.run_to(cycle + 5)

    assert entry(bench, 1, 1, pc, hist)[1:] == (9, 1, 0, True)
    assert entry(bench, 1, 2, pc, hist)[1:] == (4, 5, 1, True)
    assert entry(bench, 1, 3, pc, hist)[1:] == (8, 1, 0, True)

    dst_lanes = (0, dst, 2, 3, 4, 5)
    done = bench.group(cycle + 5, pc, [0] * 6, valid=0b10, elig=0b10, dst=dst_lanes, hist=hist)
    assert result(bench.out(done))[2][1] == (0, 2, 4, 5, (0, 1, 0))


def test_queue_drains_two_lanes_a_cycle():
    bench = started()
    cycle = READY
    for k in range(3):
        bench.commit(cycle + k, {"seq": 2 * k, "result": 1, "elig": 1, "lane": 0},
                     {"seq": 2 * k + 1, "result": 2, "elig": 1, "lane": 0})

    occupancy = []
    for offset in range(2, 9):
        bench.run_to(cycle + offset)
        occupancy.append(bench.model.queue_occupancy)
    assert occupancy == [0, 2, 3, 4, 3, 2, 1]


# lookup faults

def test_lookup_reads_the_entry_being_written():
    bench = started()
    pc = 0x700
    bench.predict(0, pc, 2, confidence=3)
    cycle = produce(bench, READY, [(0, 9), (1, 4)])
    bench.commit(cycle, {"seq": 2, "result": 9, "elig": 1, "lane": 0, "pc": pc, "dst": 0,
                         "provider": 1, "distance": 2, "confidence": 3})

    # the write lands at the end of cycle + 4, the cycle in which the second group looks up
    before = bench.group(cycle + 2, pc, [0] * 6, valid=0b1, elig=0b1)
    during = bench.group(cycle + 3, pc, [0] * 6, valid=0b1, elig=0b1)
    after = bench.group(cycle + 4, pc, [0] * 6, valid=0b1, elig=0b1)
    assert result(bench.out(before))[2][0][1:] == (1, 2, 3, (0, 0, 0))
    assert result(bench.out(during))[2][0][1:] == (1, 2, 4, (1, 0, 0))
    assert result(bench.out(after))[2][0][1:] == (1, 2, 4, (1, 0, 0))


def test_write_of_the_other_entry_collides():
    bench = started()
    pc, other = 0x700, 0x701
    assert table_index(other, 0, 1) == table_index(pc, 0, 1) ^ 1
    bench.predict(0, pc, 2, confidence=3)
    bench.predict(0, other, 1, confidence=6, useful=3)
    cycle = produce(bench, READY, [(0, 9), (1, 4)])
    bench.commit(cycle, {"seq": 2, "result": 9, "elig": 1, "lane": 0, "pc": pc, "dst": 0,
                         "provider": 1, "distance": 2, "confidence": 3})

    before = bench.group(cycle + 2, other, [0] * 6, valid=0b1, elig=0b1)
    during = bench.group(cycle + 3, other, [0] * 6, valid=0b1, elig=0b1)
    after = bench.group(cycle + 4, other, [0] * 6, valid=0b1, elig=0b1)
    assert result(bench.out(before))[2][0][1:] == (1, 1, 6, (3, 0, 0))
    assert result(bench.out(during))[2][0][1:] == (0, 0, 0, (1, 0, 0))
    assert result(bench.out(after))[2][0][1:] == (1, 1, 6, (3, 0, 0))


def test_useful_write_collides_with_lookup():
    bench = started()
    pc = 0x700
    bench.predict(0, pc, 3, confidence=3)
    bench.predict(0, pc, 4, confidence=5, table=2, useful=2)

    # a wrong prediction of table 1 with a match at distance 2 and no free longer table: a full write of table 1,
    # useful writes of tables 2 and 3
    cycle = produce(bench, READY, [(0, 9), (1, 4)])
    bench.commit(cycle, {"seq": 2, "result": 9, "elig": 1, "lane": 0, "pc": pc, "dst": 0,
                         "provider": 1, "distance": 3, "confidence": 3, "useful": (0, 2, 1)})

    before = bench.group(cycle + 2, pc, [0] * 6, valid=0b1, elig=0b1)
    during = bench.group(cycle + 3, pc, [0] * 6, valid=0b1, elig=0b1)
    after = bench.group(cycle + 4, pc, [0] * 6, valid=0b1, elig=0b1)
    assert result(bench.out(before))[2][0][1:] == (2, 4, 5, (0, 2, 0))
    assert result(bench.out(during))[2][0][1:] == (1, 3, 2, (0, 1, 1))
    assert result(bench.out(after))[2][0][1:] == (2, 4, 5, (0, 1, 0))


def test_parity_error_makes_lookup_miss():
    bench = started()
    pc = 0x31
    index = table_index(pc, 0, 1)
    bench.predict(3, pc, 5, confidence=4, useful=1)
    bit = 32 * (index & 1)

    bench.model.flip(index >> 1, bit + 27)
    parity = bench.group(READY, pc, [0] * 6, valid=0b1000, elig=0b1000)

    # a useful bit is outside the parity, so the entry and the cleared words of tables 2 and 3 still read
    bench.run_to(READY + 2)
    bench.model.flip(index >> 1, bit + 27)
    bench.model.flip(index >> 1, bit + 30)
    useful = bench.group(READY + 2, pc, [0] * 6, valid=0b1000, elig=0b1000)

    assert result(bench.out(parity))[2][3][1:] == (0, 0, 0, (0, 0, 0))
    assert result(bench.out(useful))[2][3][1:] == (1, 5, 4, (3, 2, 2))


def test_threshold_and_alias_enable():
    bench = started()
    c = READY
    bench.group(c, 0x10, [10, 11, 12, 13, 14, 15])
    bench.predict(0, 0x20, 1, confidence=1)
    low = bench.group(c + 1, 0x20, [20, 0, 0, 0, 0, 0], valid=0b1, elig=0b1)
    passed = bench.group(c + 2, 0x20, [21, 0, 0, 0, 0, 0], valid=0b1, elig=0b1)
    bench.config(c + 3, 0x01, 1)

    # alias enable is sampled in S4, so the packet in cycle c + 8 stops the group from c + 5
    aliased = bench.group(c + 4, 0x20, [22, 0, 0, 0, 0, 0], valid=0b1, elig=0b1)
    plain = bench.group(c + 5, 0x20, [23, 0, 0, 0, 0, 0], valid=0b1, elig=0b1)
    bench.config(c + 8, 0x00, 0x75)

    assert result(bench.out(low))[:2] == (0, [20, 0, 0, 0, 0, 0])
    assert result(bench.out(passed))[:2] == (1, [20, 0, 0, 0, 0, 0])
    assert result(bench.out(aliased))[:2] == (1, [20, 0, 0, 0, 0, 0])
    assert result(bench.out(plain))[:2] == (0, [23, 0, 0, 0, 0, 0])
    assert bench.model.count(20) == 2


# validation

def test_flush_one_cycle_after_mismatch():
    bench = started()
    c = READY
    bench.drive(c, val_valid=0b0101, val_tag=pack([7, 8, 9, 10], 8),
                val_result=pack([1, 2, 3, 4], 64), val_alias=pack([1, 2, 5, 4], 64))
    bench.drive(c + 1, val_valid=0b0010, val_tag=pack([0, 11, 0, 0], 8),
                val_result=pack([0, 6, 0, 0], 64), val_alias=pack([0, 7, 0, 0], 64))

    assert bench.out(c + 1)["flush_valid"] == 0b0100
    assert bench.out(c + 2)["flush_valid"] == 0b0010
    assert bench.out(c + 3)["flush_valid"] == 0
    assert bench.out(c + 3)["flush_tag"] & bench.defined(c + 3)["flush_tag"] == pack([7, 11, 9, 0], 8)
    assert bench.defined(c + 1)["flush_tag"] == 0x00FF00FF


# sweep and reset

def test_clear_sweep_timing_after_reset():
    bench = Bench()
    bench.drive(0, rst_n=0)
    bench.run_to(3)
    assert not bench.model.sweep_active
    bench.run_to(4)
    assert bench.model.sweep_active and bench.model.sweep_word == 0

    # word 5 was cleared in cycle 9 and keeps the entry, word 127 is cleared in the last sweep cycle
    word5 = 10
    word127 = 254
    bench.run_to(60)
    bench.predict(0, word5, 1)
    bench.predict(1, word127, 1)
    during = bench.group(LAST_SWEEP - 1, word5, [0] * 6, valid=0b1, elig=0b1)
    first = bench.group(LAST_SWEEP, word5, [0] * 6, valid=0b1, elig=0b1)
    cleared = bench.group(LAST_SWEEP + 1, word127, [0] * 6, valid=0b10, elig=0b10)
    bench.run_to(LAST_SWEEP)
    assert bench.model.sweep_active and bench.model.sweep_word == 127
    bench.run_to(READY)
    assert not bench.model.sweep_active

    assert result(bench.out(during))[2][0][1] == 0
    assert result(bench.out(first))[2][0][1] == 1
    assert result(bench.out(cleared))[2][1][1] == 0


def test_clear_command_sweep():
    bench = started()
    pc = 0x10
    c = READY + 10
    bench.run_to(c - 1)
    bench.predict(0, pc, 1)
    hit = bench.group(c - 1, pc, [0] * 6, valid=0b1, elig=0b1)
    bench.config(c, 0x02, 1)
    miss = bench.group(c + 1, pc, [0] * 6, valid=0b1, elig=0b1)
    bench.run_to(c + 20)
    assert bench.model.sweep_active
    assert bench.model.table_entry(0, 1, table_index(pc, 0, 1)) == 0

    bench.predict(0, pc, 2)
    last = bench.group(c + 127, pc, [0] * 6, valid=0b1, elig=0b1)
    ready = bench.group(c + 128, pc, [0] * 6, valid=0b1, elig=0b1)
    bench.run_to(c + 128)
    assert bench.model.sweep_active

    assert result(bench.out(hit))[2][0][1:3] == (1, 1)
    assert result(bench.out(miss))[2][0][1] == 0
    assert result(bench.out(last))[2][0][1] == 0
    assert result(bench.out(ready))[2][0][1:3] == (1, 2)
    assert not bench.model.sweep_active


def test_reset_cycle_numbers():
    bench = Bench()
    reset = 3
    bench.drive(reset, rst_n=0)
    for cycle in range(0, 10):
        bench.group(cycle, 0x10 + cycle, [1, 2, 3, 4, 5, 6])
    bench.drive(reset + 3, val_valid=1, val_result=1)
    bench.drive(reset + 4, val_valid=2, val_result=1 << 64, val_tag=0x500)

    assert all(value == 0 for value in bench.defined(reset).values())
    for cycle in range(reset + 1, reset + 10):
        assert bench.out(cycle)["ali_valid"] == 0
        assert bench.defined(cycle)["ali_valid"] == 1
    assert [bench.defined(cycle)["ali_lane_alias"] for cycle in range(reset + 1, reset + 6)] == [0, 0, 0, 0x3F, 0x3F]
    assert bench.out(reset + 4)["ali_lane_alias"] == 0
    assert bench.out(reset + 4)["flush_valid"] == 0
    assert bench.out(reset + 5)["flush_valid"] == 0b10
    assert bench.defined(reset + 5)["flush_tag"] == 0xFF00
    assert bench.defined(reset + 9)["ali_preg"] == 0
    assert bench.out(reset + 10)["ali_valid"] == 1
    assert bench.defined(reset + 10)["ali_preg"] == (1 << 48) - 1
    assert result(bench.out(reset + 10))[2][0][0] == 0


def test_reset_in_mid_traffic():
    bench = started()
    c = READY
    bench.config(c, 0x01, 7)
    for cycle in range(c + 1, c + 25):
        bench.group(cycle, 0x10, [10, 11, 12, 13, 14, 15])
    for cycle in range(c + 10, c + 13):
        bench.drive(cycle, rst_n=0)
    reset, end = c + 10, c + 13

    valid = [bench.out(cycle)["ali_valid"] for cycle in range(c + 7, end + 12)]
    assert valid == [1] * 4 + [0] * (end + 9 - reset - 1) + [1] * 3
    assert [bench.defined(cycle)["ali_lane_alias"] for cycle in range(reset + 1, reset + 5)] == [0, 0, 0, 0x3F]
    assert bench.defined(end + 8)["ali_meta"] == 0
    assert result(bench.out(end + 9))[2][0][0] == 0
    assert bench.model.threshold == 2
    assert bench.model.sweep_active


def test_full_queue_drops_records():
    bench = started()
    cycle = READY
    commits = 40
    for k in range(commits):
        bench.commit(cycle + k, {"seq": 2 * k, "result": 5, "elig": 1, "lane": 0, "pc": 2 * k},
                     {"seq": 2 * k + 1, "result": 5, "elig": 1, "lane": 0, "pc": 2 * k + 1})

    # one record drains a cycle and at most 32 - c + r are pushed, so the full queue takes one record a cycle
    occupancy = []
    for offset in range(commits + 3):
        bench.run_to(cycle + offset)
        occupancy.append(bench.model.queue_occupancy)
    assert max(occupancy) == 32
    bench.run_to(cycle + commits + 40)
    written = [bench.model.table_entry(0, 1, pc) != 0 for pc in range(2 * commits)]
    assert written[:63] == [False] + [True] * 62
    assert written[63::2] == [False] * 9
    assert written[64::2] == [True] * 8


def test_decrement_and_increment_meet():
    bench = started()
    c = READY
    bench.drive(c, cm_dec_valid=1, cm_dec_preg=5)
    bench.group(c, 0x10, [5, 0, 0, 0, 0, 0], valid=0b1)
    bench.predict(0, 0x11, 1)
    first = bench.group(c + 1, 0x11, [6, 0, 0, 0, 0, 0], valid=0b1, elig=0b1)
    bench.predict(0, 0x12, 2)
    second = bench.group(c + 2, 0x12, [7, 0, 0, 0, 0, 0], valid=0b1, elig=0b1)

    # the decrement registered in the cycle before the second increment cancels it
    bench.drive(second - 1, cm_dec_valid=1, cm_dec_preg=5)
    bench.run_to(c + 2)
    assert bench.model.count(5) == 0
    bench.run_to(first + 1)
    assert bench.model.count(5) == 1
    bench.run_to(second + 1)
    assert result(bench.out(second))[0] == 1
    assert bench.model.count(5) == 1


def test_free_register_never_aliased():
    bench = started()
    c = READY
    bench.group(c, 0x10, [90, 0, 0, 0, 0, 0], valid=0b1)
    bench.drive(c + 6, cm_free_valid=1, cm_free_preg=90)

    # released in cycle c + 9, then a group still reaches it through the window
    bench.predict(0, 0x11, 1)
    late = bench.group(c + 4, 0x11, [91, 0, 0, 0, 0, 0], valid=0b1, elig=0b1)

    # the core hands register 90 to a lane that is aliased, so it stays free
    bench.group(c + 5, 0x12, [92, 0, 0, 0, 0, 0], valid=0b1)
    bench.predict(0, 0x13, 1)
    reuse = bench.group(c + 10, 0x13, [90, 0, 0, 0, 0, 0], valid=0b1, elig=0b1)

    assert bench.out(c + 9)["fl_valid"] == 0b100
    assert result(bench.out(late))[:2] == (0, [91, 0, 0, 0, 0, 0])
    assert result(bench.out(reuse))[:2] == (1, [92, 0, 0, 0, 0, 0])
    assert bench.model.is_free(90)
