import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import crc32c  # noqa: E402
from checker_model import (  # noqa: E402
    Checker, Core, L2Arbiter, NotReady, Partition, ProtocolError, at_or_beyond, crc_of_stores,
    encode_pairing, sequence_difference,
)

GENERATOR = (1 << 32) | crc32c.POLYNOMIAL


def polynomial_remainder(value):
    while value.bit_length() > 32:
        value ^= GENERATOR << (value.bit_length() - 33)
    return value


def crc_by_division(initial, message, bits):
    # MSB-first CRC without reflection: (initial * x^bits + message * x^32) mod G
    return polynomial_remainder((initial << bits) ^ (message << 32))


BYTE_TABLE = [polynomial_remainder(byte << 32) for byte in range(256)]


def crc_by_table(initial, data):
    crc = initial
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ BYTE_TABLE[((crc >> 24) ^ byte) & 0xFF]
    return crc


def random_store(generator):
    return (generator.randrange(1, 256), generator.randrange(1 << 37), generator.randrange(1 << 64))


def concatenated(stores):
    message = 0
    for mask, address, data in stores:
        message = (message << crc32c.FOLD_BITS) | crc32c.fold_word(mask, address, data)
    return message


def feed(checker, core, program):
    # push stores while the partition takes them; returns the stores not yet taken
    program = list(program)
    while program and checker.partitions[core].store_ready():
        checker.store(core, *program.pop(0))
    return program


def window_program(sizes, address=0x100, seed=1):
    program = []
    for size in sizes:
        for index in range(size):
            program.append((0xFF, address + len(program), seed * 1000 + len(program), index == size - 1))
    return program


def paired_checker(vocal=0, mute=1, **options):
    checker = Checker(**options)
    assert checker.apb_write(0x000, encode_pairing((vocal, mute))) is False
    assert checker.pending_pairing is None and checker.pairs() == [(vocal, mute)]
    return checker


# fingerprint

def test_fold_hand_cases():
    assert crc32c.fold(0, 0) == 0
    assert crc32c.fold(0, 1) == 0x1EDC6F41
    assert crc32c.fold(0, 2) == 0x3DB8DE82
    assert crc32c.fold(0xFFFFFFFF, 0, bits=1) == 0xE12390BF
    assert crc32c.fold(0x00000001, 1, bits=1) == 0x00000002 ^ 0x1EDC6F41


def test_fold_word_layout():
    assert crc32c.fold_word(0x80, 0, 0) == 1 << 108
    assert crc32c.fold_word(0, 1, 0) == 1 << 64
    assert crc32c.fold_word(0, 0, 1) == 1
    assert crc32c.fold_word(1, 0, 0) == 1 << 101


def test_fold_matches_division_and_table():
    generator = random.Random(7)
    for count in (1, 2, 3, 8):
        stores = [random_store(generator) for _ in range(count)]
        bits = count * crc32c.FOLD_BITS
        expected = crc_by_division(crc32c.INITIAL, concatenated(stores), bits)
        assert crc_of_stores(stores) == expected
        if bits % 8 == 0:
            data = concatenated(stores).to_bytes(bits // 8, "big")
            assert crc_by_table(crc32c.INITIAL, data) == expected


def test_window_crc_values():
    assert crc_of_stores([(0xFF, 0x1, 0x0123456789ABCDEF)]) == 0xDF5B7245
    stores = [(0x0F, 0x1000, 0x1111), (0xF0, 0x1000, 0x2222)]
    assert crc_of_stores(stores) == crc_by_division(crc32c.INITIAL, concatenated(stores), 218)


def test_empty_mask_not_folded():
    first, second = (0xFF, 5, 6), (0x01, 7, 8)
    assert crc_of_stores([first, (0, 9, 9), second]) == crc_of_stores([first, second])
    assert crc_of_stores([]) == crc32c.INITIAL


# window formation

def test_window_closes_at_full_limit():
    partition = Partition()
    stores = [(0xFF, address, address * 3) for address in range(33)]
    for store in stores[:31]:
        partition.store(*store)
    assert partition.fingerprints == []
    partition.store(*stores[31])
    assert partition.fingerprints == [(crc_of_stores(stores[:32]), 0, 0)]
    assert partition.status_window == 1 and partition.status_open_empty


def test_window_closes_at_last_and_empty_mask():
    partition = Partition()
    assert partition.store(0, 1, 2) == "ignored"
    assert partition.fingerprints == []
    partition.store(0xFF, 1, 2, last=True)
    partition.store(0x0F, 3, 4)
    assert partition.store(0, 0, 0) == "ended"
    assert partition.fingerprints == [(crc_of_stores([(0xFF, 1, 2)]), 0, 0),
                                      (crc_of_stores([(0x0F, 3, 4)]), 1, 0)]
    assert partition.windows_closed == 2


def test_stale_epoch_store_dropped():
    partition = Partition()
    partition.store(0xFF, 1, 2)
    assert partition.store(0xFF, 3, 4, epoch=1) == "dropped"
    partition.store(0xFF, 5, 6, last=True)
    assert partition.fingerprints == [(crc_of_stores([(0xFF, 1, 2), (0xFF, 5, 6)]), 0, 0)]
    assert partition.held_entries == 2


def test_undecided_limit_and_table_stop_stores():
    partition = Partition()
    partition.credits = 0
    for index in range(8):
        partition.store(0xFF, index, index, last=True)
    assert not partition.store_ready()
    with pytest.raises(NotReady):
        partition.store(0xFF, 9, 9)
    for _ in range(8):
        partition.decide(False)
    assert partition.store_ready()
    for index in range(7):
        partition.store(0xFF, index, index, last=True)
    assert partition.held_windows == 15 and partition.store_ready()
    partition.store(0xFF, 20, 20)
    assert partition.held_windows == 16 and not partition.store_ready()
    partition.credit(1)
    assert partition.held_windows == 15 and partition.store_ready()


def test_decision_without_window_is_error():
    partition = Partition()
    partition.store(0xFF, 1, 1)
    with pytest.raises(ProtocolError):
        partition.decide(False)


# short windows and sequence order

def test_sequence_order_wraps():
    assert sequence_difference(1, 30) == 3
    assert sequence_difference(30, 1) == -3
    assert at_or_beyond(1, 30) and not at_or_beyond(29, 30)


def test_short_applies_to_open_window_and_sticks():
    partition = Partition()
    partition.credits = 0
    for index in range(10):
        partition.store(0xFF, index, index)
    partition.short(True, 0)
    assert partition.window_short
    partition.store(0xFF, 10, 10)
    assert len(partition.fingerprints) == 1 and partition.status_window == 1

    partition = Partition()
    partition.credits = 1 << 20
    partition.short(True, 9)
    for window in range(44):
        short = window >= 9
        for index in range(7 if short else 0):
            partition.store(0xFF, index, index)
        partition.store(0xFF, 99, 99, last=not short)
        assert partition.fingerprints[-1][1] == window % 32
        partition.decide(False)


def test_low_hysteresis():
    partition = Partition()
    partition.credits = 0
    for index in range(32):
        partition.store(0xFF, index, index)
    assert partition.fingerprints and not partition.status_low
    partition.store(0xFF, 40, 40)
    assert partition.status_low
    partition.decide(False)
    partition.credit(16)
    assert partition.held_entries == 17 and partition.status_low
    partition.credit(1)
    assert partition.held_entries == 16 and not partition.status_low


# compare, release and rollback

def test_pair_release_and_mute_suppression():
    checker = paired_checker()
    program = window_program([3, 2])
    assert feed(checker, 0, program) == []
    assert feed(checker, 1, program) == []
    assert checker.released_windows[0] == [0, 1] and checker.released_windows[1] == [0, 1]
    checker.run_l2(20)
    assert [entry.address for entry in checker.l2_stores(0)] == [store[1] for store in program]
    assert checker.l2_stores(1) == []
    assert checker.arbiter.pair_count[0] == 0


def test_pair_rollback_discards_younger_windows():
    checker = paired_checker()
    good = window_program([2, 2, 3])
    bad = list(good)
    bad[1] = (0xFF, bad[1][1], 0xBAD, True)
    assert feed(checker, 0, good[:5]) == []
    assert feed(checker, 1, bad[:1]) == []
    assert checker.partitions[0].status_window == 2
    feed(checker, 1, bad[1:2])
    assert checker.mismatch == [1, 0] and checker.irq_status == 1
    for core in (0, 1):
        partition = checker.partitions[core]
        assert partition.epoch == 1 and partition.status_window == 0
        assert partition.held_entries == 0 and partition.core_decisions == [True]
    assert checker.store(0, 0xFF, 1, 2, False, 0) == "dropped"
    assert checker.partitions[0].held_entries == 0
    for core in (0, 1):
        for store in good:
            checker.store(core, *store, epoch=1)
    assert checker.released_windows[0] == [0, 1, 2]
    checker.run_l2(20)
    assert [entry.data for entry in checker.l2_stores(0)] == [store[2] for store in good]


def test_stale_fingerprint_dropped_by_compare_unit():
    checker = paired_checker()
    good = window_program([1, 1, 1])
    bad = [(0xFF, good[0][1], 0xBAD, True)] + good[1:]
    checker.hold_fingerprints[1] = True
    feed(checker, 0, good[:2])
    feed(checker, 1, bad[:2])
    assert len(checker.partitions[1].fingerprints) == 2
    fingerprints = checker.partitions[1].fingerprints
    checker.partitions[1].fingerprints = fingerprints[:1]
    checker.hold_fingerprints[1] = False
    checker.settle()
    assert checker.mismatch[0] == 1
    checker.partitions[1].fingerprints.extend(fingerprints[1:])
    checker.settle()
    for core in (0, 1):
        for store in good:
            checker.store(core, *store, epoch=1)
    assert checker.released_windows[0] == [0, 1, 2]


def test_forwarding_results():
    partition = Partition()
    partition.credits = 0
    partition.store(0x0F, 0x40, 0x1111, last=True)
    partition.store(0xFF, 0x80, 0x3333, last=True)
    partition.store(0xF0, 0x40, 0x2222)
    assert partition.load(0x40) == (True, True, True, 0x2222, 0xF0) or \
        vars(partition.load(0x40)) == dict(hit=True, multiple=True, open=True, data=0x2222, mask=0xF0)
    result = partition.load(0x80)
    assert (result.hit, result.multiple, result.open, result.data) == (True, False, False, 0x3333)
    assert not partition.load(0x41).hit
    partition.decide(False)
    partition.credit(1)
    result = partition.load(0x40)
    assert (result.hit, result.multiple, result.open, result.data) == (True, False, True, 0x2222)


def test_read_ends_open_window():
    partition = Partition()
    partition.store(0xFF, 1, 1)
    partition.store(0xFF, 2, 2)
    partition.read(0x500, 7)
    assert partition.fingerprints == [(crc_of_stores([(0xFF, 1, 1), (0xFF, 2, 2)]), 0, 0)]
    assert partition.status_window == 1 and partition.status_open_empty
    partition.read(0x600, 8)
    assert partition.windows_closed == 1 and partition.status_window == 1
    partition.decide(False)
    stream = [(kind, item.address) for kind, item in partition.release_stream]
    assert stream == [("store", 1), ("store", 2), ("read", 0x500), ("read", 0x600)]


def test_read_ready_shares_undecided_limit():
    partition = Partition()
    partition.credits = 0
    for index in range(7):
        partition.store(0xFF, index, index, last=True)
    partition.store(0xFF, 7, 7)
    assert partition.read_ready()
    partition.read(0x500, 1)
    assert partition.undecided == 8 and not partition.read_ready()
    with pytest.raises(NotReady):
        partition.read(0x600, 2)
    partition.decide(False)
    assert partition.read_ready()


def test_read_ordered_behind_earlier_stores():
    checker = paired_checker()
    program = [("store", (0xFF, 1, 1, False)), ("read", (0x500, 7)),
               ("store", (0xFF, 2, 2, False)), ("store", (0xFF, 3, 3, True))]
    for kind, arguments in program:
        getattr(checker, kind)(0, *arguments)
    assert checker.arbiter.requests[0] == type(checker.arbiter.requests[0])()
    assert checker.partitions[0].windows_closed == 2
    for kind, arguments in program[:2]:
        getattr(checker, kind)(1, *arguments)
    kinds = [(kind, payload.address) for kind, payload in checker.arbiter.requests[0]]
    assert kinds == [("store", 1), ("read", 0x500)]
    for kind, arguments in program[2:]:
        getattr(checker, kind)(1, *arguments)
    kinds = [(kind, payload.address) for kind, payload in checker.arbiter.requests[0]]
    assert kinds == [("store", 1), ("read", 0x500), ("store", 2), ("store", 3)]
    assert checker.mismatch == [0, 0] and checker.released_windows[0] == [0, 1]


def test_core_read_behind_open_window_is_released():
    checker = paired_checker()
    cores = [Core(checker, 0), Core(checker, 1)]
    for core in cores:
        for address in range(5):
            core.retire_store(0xFF, address, address)
        core.retire_read(0x500, 3)
    checker.run_l2(20)
    assert checker.mismatch == [0, 0] and checker.released_windows[0] == [0]
    order = [(kind, payload.address) for _, _, owner, kind, payload in checker.arbiter.accepted if owner == 0]
    assert order == [("store", address) for address in range(5)] + [("read", 0x500)]
    assert [(kind, payload.address) for _, _, owner, kind, payload in checker.arbiter.accepted
            if owner == 1] == [("read", 0x500)]


def test_rolled_back_store_never_released_and_credits():
    partition = Partition()
    partition.credits = 1
    partition.store(0xFF, 1, 1, last=True)
    partition.store(0xFF, 2, 2, last=True)
    partition.store(0xFF, 3, 3)
    partition.decide(False)
    partition.decide(True)
    partition.credit(5)
    assert [item.address for _, item in partition.release_stream] == [1]
    partition.store(0xFF, 4, 4, epoch=1, last=True)
    partition.decide(False)
    assert [item.address for _, item in partition.release_stream] == [1, 4]


def test_pair_order_mute_read_after_vocal_copy():
    arbiter = L2Arbiter()
    arbiter.set_pairs([(0, 1)])
    for address in (1, 2):
        arbiter.push(1, "store", address)
    arbiter.push(1, "read", 9)
    for _ in range(5):
        arbiter.cycle()
    assert arbiter.accepted == []
    arbiter.push(0, "store", 1)
    for _ in range(5):
        arbiter.cycle()
    assert [request[3:] for request in arbiter.accepted] == [("store", 1)]
    arbiter.push(0, "store", 2)
    for _ in range(8):
        arbiter.cycle()
    order = [(request[2], request[3]) for request in arbiter.accepted]
    assert order == [(0, "store"), (0, "store"), (1, "read")]
    assert arbiter.pair_count[0] == 0


# second review cases

def test_pairing_change_resumes_partner_behind():
    checker = paired_checker()
    program = window_program([2, 2, 2, 2, 2, 4])
    rest = {0: feed(checker, 0, program[:13]) + program[13:], 1: feed(checker, 1, program[:9]) + program[9:]}
    assert checker.partitions[0].status_window == 5 and len(checker.partitions[0].open.entries) == 3
    assert checker.partitions[1].status_window == 4 and len(checker.partitions[1].open.entries) == 1
    checker.apb_write(0x000, 0)
    assert checker.apb_read(0x004) & 1
    for _ in range(20):
        for core in (0, 1):
            rest[core] = feed(checker, core, rest[core])
        checker.run_l2(4)
    assert rest == {0: [], 1: []}
    assert checker.resumes == [(1, 6)]
    assert checker.pending_pairing is None and checker.apb_read(0x004) == 0
    assert [entry.address for entry in checker.l2_stores(0)] == [store[1] for store in program]
    assert checker.l2_stores(1) == []
    assert checker.partitions[0].status_window == 0 and not checker.partitions[0].pause


def test_apb_reset_alone_keeps_pairing():
    checker = paired_checker()
    program = window_program([3, 3, 3, 3])
    rest = {core: feed(checker, core, program[:5]) + program[5:] for core in (0, 1)}
    checker.run_l2(5)
    checker.apb_reset()
    assert checker.apb_read(0x000) == encode_pairing((0, 1))
    assert checker.apb_read(0x004) == 0b0110
    for core in (0, 1):
        rest[core] = feed(checker, core, rest[core])
    checker.run_l2(30)
    assert checker.l2_stores(1) == []
    assert len(checker.l2_stores(0)) == len(program)
    checker.fabric_reset()
    assert checker.pairs() == [(0, 1)]
    checker.reset_both()
    assert checker.pairs() == [] and checker.apb_read(0x000) == 0


def test_pairing_write_refused():
    checker = Checker()
    assert checker.apb_write(0x000, encode_pairing((2, 2))) is True
    assert checker.apb_write(0x000, encode_pairing((0, 1), (1, 3))) is True
    assert checker.apb_read(0x000) == 0 and checker.pending_pairing is None


def test_core_ends_window_after_idle_instructions():
    checker = Checker()
    core = Core(checker, 2)
    for address in range(3):
        core.retire_store(0xFF, address, address)
    for _ in range(63):
        core.retire_other()
    checker.run_l2(10)
    assert checker.l2_stores(2) == []
    core.retire_other()
    checker.run_l2(10)
    assert [entry.address for entry in checker.l2_stores(2)] == [0, 1, 2]


def test_short_switch_with_leader_far_ahead():
    checker = paired_checker()
    program = window_program([3] * 7 + [20, 20, 20, 20])
    rest = {0: feed(checker, 0, program[:33]) + program[33:], 1: feed(checker, 1, program[:5]) + program[5:]}
    assert checker.partitions[0].status_window == 7 and len(checker.partitions[0].open.entries) == 12
    assert checker.partitions[0].status_low
    assert checker.partitions[0].short_command == (True, 9)
    assert checker.partitions[1].short_command == (True, 9)
    for _ in range(20):
        for core in (0, 1):
            rest[core] = feed(checker, core, rest[core])
        checker.run_l2(4)
    assert checker.mismatch == [0, 0]
    closed = checker.partitions[0].windows_closed
    assert closed == checker.partitions[1].windows_closed
    assert checker.released_windows[0] == checker.released_windows[1] == list(range(closed))
    # windows 7 and 8 hold 20 stores, later ones are cut at 8 or by the last flag
    assert closed == 7 + 2 + 6


def test_two_cores_leave_a_shared_port():
    arbiter = L2Arbiter()
    arbiter.set_pairs([(0, 1)])
    for index in range(3):
        arbiter.ports[1].append((1, "read", index, 0))
    for index in range(600):
        arbiter.push(0, "store", index)
    for _ in range(20):
        arbiter.cycle(ready0=True, ready1=False)
    for index in range(600):
        arbiter.push(2, "store", index)
    for _ in range(40):
        arbiter.cycle(ready0=True, ready1=False)
    for _ in range(300):
        arbiter.cycle(ready0=True, ready1=True)
    late = [request for request in arbiter.accepted if request[0] >= 160]
    window = arbiter.cycle_count - 160
    for core in (0, 2):
        assert sum(1 for request in late if request[2] == core) >= 0.95 * window
        payloads = [request[4] for request in arbiter.accepted if request[2] == core]
        assert payloads == sorted(payloads)


def test_rollback_behind_short_switch_keeps_full_windows():
    checker = paired_checker()
    program = window_program([30] + [1] * 7 + [20, 20, 20, 20], seed=3)
    bad = list(program)
    bad[31] = (0xFF, bad[31][1], 0xBAD, True)
    checker.partitions[0].credits = 0
    assert feed(checker, 0, program[:37]) == []
    assert checker.partitions[0].short_command == (True, 9)
    feed(checker, 1, program[:31])
    assert checker.released_windows[1] == [0, 1]
    assert feed(checker, 0, program[37:58]) == []
    assert checker.partitions[0].status_window == 9 and checker.partitions[0].window_short
    feed(checker, 1, bad[31:32])
    assert checker.mismatch == [1, 0]
    assert [partition.status_window for partition in checker.partitions[:2]] == [2, 2]
    assert not checker.partitions[0].window_short
    checker.partitions[0].credit(128)
    rest = {core: list(program[31:]) for core in (0, 1)}
    for _ in range(30):
        for core in (0, 1):
            while rest[core] and checker.partitions[core].store_ready():
                checker.store(core, *rest[core].pop(0), epoch=1)
        checker.run_l2(4)
    assert rest == {0: [], 1: []}
    assert checker.mismatch == [1, 0]
    assert checker.released_windows[0] == checker.released_windows[1]


def test_pairing_change_completes_on_pair_that_mismatches_in_every_window():
    checker = paired_checker()
    program = window_program([2, 2, 2, 2], seed=7)
    stuck = [(mask, address, data ^ (1 << 13), last) for mask, address, data, last in program]
    programs = {0: program, 1: stuck}
    checker.hold_fingerprints[1] = True
    feed(checker, 0, program[:4])
    feed(checker, 1, stuck[:1])
    checker.apb_write(0x000, 0)
    feed(checker, 1, stuck[1:2])
    assert [partition.status_window for partition in checker.partitions[:2]] == [2, 1]
    assert checker.resumes == [(1, 2)]
    checker.hold_fingerprints[1] = False
    checker.settle()

    position = {0: 4, 1: 2}
    epoch = {0: 0, 1: 0}

    def run(core):
        partition = checker.partitions[core]
        while True:
            for other in (0, 1):
                # no window is ever released, so a rollback sends the core back to its first store
                if checker.partitions[other].epoch != epoch[other]:
                    assert checker.released_windows[other] == []
                    epoch[other] = checker.partitions[other].epoch
                    position[other] = 0
            if position[core] == len(program) or not partition.store_ready():
                return
            checker.store(core, *programs[core][position[core]])
            position[core] += 1

    for _ in range(30):
        for core in (0, 1):
            run(core)
        checker.run_l2(4)
    assert checker.pending_pairing is None and checker.pairs() == []
    assert checker.mismatch == [1, 0] and checker.resumes == [(1, 2)]
    assert position == {0: len(program), 1: len(program)}
    assert [entry.data for entry in checker.l2_stores(0)] == [store[2] for store in program]
    assert [entry.data for entry in checker.l2_stores(1)] == [store[2] for store in stuck]


def test_pairing_change_with_rollback_after_resume():
    checker = paired_checker()
    program = window_program([2, 2, 2, 2], seed=5)
    bad = list(program)
    bad[1] = (0xFF, bad[1][1], 0xBAD, True)
    checker.hold_fingerprints[1] = True
    feed(checker, 0, program[:4])
    feed(checker, 1, bad[:1])
    checker.apb_write(0x000, 0)
    feed(checker, 1, bad[1:2])
    assert [partition.status_window for partition in checker.partitions[:2]] == [2, 1]
    assert checker.resumes == [(1, 2)]
    checker.hold_fingerprints[1] = False
    checker.settle()
    assert checker.mismatch == [1, 0]
    # the rollback drops the target of core 1, so both partners stand at window 0 and the change applies
    assert checker.pending_pairing is None
    assert [partition.status_window for partition in checker.partitions[:2]] == [0, 0]
    assert [partition.resume_target for partition in checker.partitions[:2]] == [None, None]
    rest = {core: list(program[:4]) for core in (0, 1)}
    for _ in range(20):
        for core in (0, 1):
            while rest[core] and checker.partitions[core].store_ready():
                checker.store(core, *rest[core].pop(0), epoch=1)
        checker.run_l2(4)
    assert rest == {0: [], 1: []}
    assert checker.resumes == [(1, 2)]
    assert [entry.data for entry in checker.l2_stores(1)] == [store[2] for store in program[:4]]
    assert checker.pending_pairing is None and checker.pairs() == []
    assert checker.mismatch == [1, 0]
    assert [entry.data for entry in checker.l2_stores(0)] == [store[2] for store in program[:4]]
