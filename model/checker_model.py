from collections import deque
from dataclasses import dataclass, field

from crc32c import INITIAL, crc_of_stores, fold_store

BUFFER_DEPTH = 64
WINDOW_LIMIT = BUFFER_DEPTH // 2
SHORT_WINDOW_LIMIT = 8
WINDOW_TABLE_SIZE = 16
MAX_UNDECIDED = 8
SEQUENCE_BITS = 5
SEQUENCE_MODULUS = 1 << SEQUENCE_BITS
SHORT_LEAD = MAX_UNDECIDED + 1
UNPAIRED_SHORT_LEAD = 2
RELEASE_QUEUE_DEPTH = 128
COMPARE_QUEUE_DEPTH = 8
PORT_QUEUE_DEPTH = 3
PORT_FILL_LATENCY = 2
IDLE_INSTRUCTION_LIMIT = 64
CORES = 4

__all__ = ["crc_of_stores", "Partition", "Checker", "L2Arbiter", "Core", "ProtocolError", "NotReady",
           "sequence_difference", "at_or_beyond", "encode_pairing", "decode_pairing"]


class ProtocolError(Exception):
    pass


class NotReady(Exception):
    pass


def sequence_difference(a, b):
    difference = (a - b) % SEQUENCE_MODULUS
    if difference >= SEQUENCE_MODULUS // 2:
        difference -= SEQUENCE_MODULUS
    return difference


def at_or_beyond(window, switch):
    return sequence_difference(window, switch) >= 0


@dataclass
class Entry:
    mask: int
    address: int
    data: int
    window: int
    serial: int


@dataclass
class Read:
    address: int
    tag: int
    serial: int


@dataclass
class Window:
    sequence: int
    entries: list = field(default_factory=list)
    crc: int = INITIAL
    released: bool = False


@dataclass
class Forward:
    hit: bool
    multiple: bool
    open: bool
    data: int
    mask: int


class Partition:
    def __init__(self, depth=BUFFER_DEPTH):
        self.depth = depth
        self.full_limit = depth // 2
        self.credits = RELEASE_QUEUE_DEPTH
        self.release_stream = []
        self.fingerprints = []
        self.core_decisions = []
        self.windows_closed = 0
        self.epoch = 0
        self.pause = False
        self.low = False
        self._serial = 0
        self._reset_windows()

    def _reset_windows(self):
        self.open = Window(0)
        self.closed = deque()
        self.order = deque()
        self.short_base = False
        self.short_command = None
        self.resume_target = None

    # status

    @property
    def status_window(self):
        return self.open.sequence

    @property
    def status_open_empty(self):
        return not self.open.entries

    @property
    def held_entries(self):
        return len(self.open.entries) + sum(len(window.entries) for window in self.closed)

    @property
    def held_windows(self):
        return len(self.closed) + (1 if self.open.entries else 0)

    @property
    def undecided(self):
        return sum(1 for window in self.closed if not window.released)

    @property
    def status_stopped(self):
        return self.pause and not self.open.entries and self.resume_target is None

    @property
    def status_idle(self):
        return self.status_stopped and self.held_entries == 0 and self.undecided == 0

    @property
    def status_low(self):
        return self.low

    @property
    def oldest_window(self):
        pending = [window for window in self.closed if not window.released]
        return pending[0].sequence if pending else self.open.sequence

    @property
    def window_short(self):
        self._apply_short()
        if self.short_command is not None and at_or_beyond(self.open.sequence, self.short_command[1]):
            return self.short_command[0]
        return self.short_base

    def limit(self):
        return SHORT_WINDOW_LIMIT if self.window_short else self.full_limit

    def store_ready(self):
        return (not self.status_stopped
                and self.held_windows < WINDOW_TABLE_SIZE
                and self.undecided < MAX_UNDECIDED
                and self.held_entries < self.depth)

    # core side

    def store(self, mask, address, data, last=False, epoch=None):
        if not self.store_ready():
            raise NotReady("store")
        if epoch is None:
            epoch = self.epoch
        if epoch != self.epoch:
            return "dropped"
        if mask == 0:
            if self.open.entries:
                self._close()
                return "ended"
            return "ignored"
        self._apply_short()
        entry = Entry(mask, address, data, self.open.sequence, self._serial)
        self._serial += 1
        self.open.entries.append(entry)
        self.order.append(entry)
        self.open.crc = fold_store(self.open.crc, mask, address, data)
        if last or len(self.open.entries) >= self.limit():
            self._close()
        self._update()
        return "accepted"

    def read_ready(self):
        # shares the close budget with the store port, as in the partition
        return self.undecided < MAX_UNDECIDED

    def read(self, address, tag):
        if not self.read_ready():
            raise NotReady("read")
        self.order.append(Read(address, tag, self._serial))
        self._serial += 1
        if self.open.entries:
            self._close()
        self._update()

    def load(self, address):
        matches = [entry for entry in self._held() if entry.address == address]
        if not matches:
            return Forward(False, False, False, 0, 0)
        youngest = max(matches, key=lambda entry: entry.serial)
        in_open = any(entry in self.open.entries for entry in matches)
        return Forward(True, len(matches) > 1, in_open, youngest.data, youngest.mask)

    def _held(self):
        for window in self.closed:
            yield from window.entries
        yield from self.open.entries

    def _close(self):
        window = self.open
        self.fingerprints.append((window.crc, window.sequence, self.epoch))
        self.closed.append(window)
        self.windows_closed += 1
        self.open = Window((window.sequence + 1) % SEQUENCE_MODULUS)
        self._apply_short()

    def _apply_short(self):
        # the switch becomes the base setting only once no window before it can be
        # rolled back, else a replay of older windows would use the new limit in one
        # partner only; retiring it also keeps a later wrap of the 5-bit order harmless
        if self.short_command is not None:
            enable, switch = self.short_command
            if at_or_beyond(self.oldest_window, switch):
                self.short_base = enable
                self.short_command = None

    # top side

    def decide(self, rollback):
        pending = [window for window in self.closed if not window.released]
        if not pending:
            raise ProtocolError("decision without a closed undecided window")
        window = pending[0]
        self.core_decisions.append(rollback)
        if rollback:
            discarded = set()
            index = list(self.closed).index(window)
            while len(self.closed) > index:
                discarded.update(id(entry) for entry in self.closed.pop().entries)
            discarded.update(id(entry) for entry in self.open.entries)
            self.order = deque(item for item in self.order if id(item) not in discarded)
            self.epoch ^= 1
            self.open = Window(window.sequence)
            # both partners go back to this window, so a resume target set before the rollback is dropped
            self.resume_target = None
            self._apply_short()
        else:
            window.released = True
        self._update()

    def credit(self, count=1):
        self.credits += count
        self._update()

    def set_pause(self, level):
        self.pause = level
        if not level:
            self.resume_target = None
        self._update()

    def resume(self, window):
        if not self.pause:
            raise ProtocolError("resume while not paused")
        self.resume_target = window
        self._update()

    def restart(self):
        if not (self.pause and self.status_idle):
            raise ProtocolError("restart while not paused and idle")
        self._reset_windows()
        self._update()

    def short(self, enable, window):
        if self.short_command is not None:
            raise ProtocolError("second short switch before the first is settled")
        self.short_command = (enable, window)
        self._apply_short()

    # release stream and housekeeping

    def _update(self):
        while self.credits and self.order:
            head = self.order[0]
            if isinstance(head, Entry):
                owner = next(window for window in self.closed if head in window.entries) \
                    if head not in self.open.entries else None
                if owner is None or not owner.released:
                    break
                owner.entries.remove(head)
                if not owner.entries:
                    self.closed.remove(owner)
                self.release_stream.append(("store", head))
            else:
                self.release_stream.append(("read", head))
            self.order.popleft()
            self.credits -= 1
        self._apply_short()
        if (self.resume_target is not None and not self.open.entries
                and self.open.sequence == self.resume_target):
            self.resume_target = None
        free = self.depth - self.held_entries
        if free < self.depth // 2:
            self.low = True
        elif free >= 3 * self.depth // 4:
            self.low = False


def encode_pairing(pair_a=None, pair_b=None):
    value = 0
    if pair_a is not None:
        value |= 1 | (pair_a[0] << 1) | (pair_a[1] << 3)
    if pair_b is not None:
        value |= (1 << 8) | (pair_b[0] << 9) | (pair_b[1] << 11)
    return value


def decode_pairing(value):
    pairs = []
    for shift in (0, 8):
        if (value >> shift) & 1:
            pairs.append(((value >> (shift + 1)) & 3, (value >> (shift + 3)) & 3))
        else:
            pairs.append(None)
    return pairs


def pairing_valid(value):
    used = []
    for pair in decode_pairing(value):
        if pair is not None:
            used.extend(pair)
    return len(used) == len(set(used))


class L2Arbiter:
    """Cycle model of the two L2 write ports and their three-entry output queues."""

    def __init__(self, move_rule=True):
        self.move_rule = move_rule
        self.ports = [deque(), deque()]
        self.requests = [deque() for _ in range(CORES)]
        self.vocal_of = {}
        self.pair_count = {}
        self.moving = {}
        self.accepted = []
        self.freed = [0] * CORES
        self.cycle_count = 0
        self._next = 0

    def set_pairs(self, pairs):
        self.vocal_of = {mute: vocal for vocal, mute in pairs}
        self.pair_count = {vocal: self.pair_count.get(vocal, 0) for vocal, _ in pairs}

    def push(self, core, kind, payload):
        self.requests[core].append((kind, payload))

    def holds_store(self, core):
        return any(kind == "store" for kind, _ in self.requests[core]) or \
            any(request[0] == core and request[1] == "store" for port in self.ports for request in port)

    def _bound(self, core):
        for index, port in enumerate(self.ports):
            if any(request[0] == core for request in port):
                return index
        return None

    def cycle(self, ready0=True, ready1=True):
        if self.move_rule:
            self._choose_moves([core for core in range(CORES) if self._sendable(core)])

        for index, ready in enumerate((ready0, ready1)):
            if ready and self.ports[index] and self.ports[index][0][3] <= self.cycle_count:
                core, kind, payload, _ = self.ports[index].popleft()
                self.accepted.append((self.cycle_count, index, core, kind, payload))
                if kind == "store" and core in self.pair_count:
                    self.pair_count[core] += 1

        # mute stores leave behind the vocal copy
        for mute, vocal in self.vocal_of.items():
            queue = self.requests[mute]
            if queue and queue[0][0] == "store" and self.pair_count[vocal] > 0:
                queue.popleft()
                self.pair_count[vocal] -= 1
                self.freed[mute] += 1

        waiting = [core for core in range(CORES) if self._sendable(core)]
        granted = set()
        for index, port in enumerate(self.ports):
            if len(port) >= PORT_QUEUE_DEPTH:
                continue
            for offset in range(CORES):
                core = (self._next + offset) % CORES
                if core in granted or core not in waiting:
                    continue
                bound = self._bound(core)
                if bound is not None and bound != index:
                    continue
                if core in self.moving:
                    if bound is not None or self.moving[core] != index:
                        continue
                    del self.moving[core]
                kind, payload = self.requests[core].popleft()
                # the queue slot is a credit: the request lands after the release queue read
                port.append((core, kind, payload, self.cycle_count + PORT_FILL_LATENCY))
                self.freed[core] += 1
                granted.add(core)
                self._next = (core + 1) % CORES
                break
        self.cycle_count += 1

    def _sendable(self, core):
        queue = self.requests[core]
        if not queue:
            return False
        return not (core in self.vocal_of and queue[0][0] == "store")

    def _choose_moves(self, waiting):
        # two waiting cores on one port while the other port has room: the younger
        # number stops being granted until its entries leave, then it takes the other port
        for index in range(2):
            other = self.ports[1 - index]
            sharing = [core for core in waiting if self._bound(core) == index and core not in self.moving]
            if len(sharing) >= 2 and len(other) < PORT_QUEUE_DEPTH \
                    and not any(self._bound(core) == 1 - index for core in waiting):
                self.moving[max(sharing)] = 1 - index


class Checker:
    """Transaction model of the top: compare unit, short windows, pairing handshake and release."""

    def __init__(self, move_rule=True, resume_rule=True):
        self.partitions = [Partition() for _ in range(CORES)]
        self.arbiter = L2Arbiter(move_rule)
        self.resume_rule = resume_rule
        self.apb_pairing = 0
        self.active_pairing = 0
        self.pending_pairing = None
        self.irq_enable = 0
        self.irq_status = 0
        self.mismatch = [0, 0]
        self.compare_queues = [deque() for _ in range(CORES)]
        self.compare_epochs = [0] * CORES
        self.next_window = {}
        self.short_sent = [False] * CORES
        self.short_last = {}
        self.hold_fingerprints = [False] * CORES
        self.released_windows = [[] for _ in range(CORES)]
        self.resumes = []
        self._apply_pairs()

    # pairing

    def pairs(self):
        return [pair for pair in decode_pairing(self.active_pairing) if pair is not None]

    def partner(self, core):
        for vocal, mute in self.pairs():
            if core == vocal:
                return mute
            if core == mute:
                return vocal
        return None

    def _pair_index(self, core):
        for index, pair in enumerate(decode_pairing(self.active_pairing)):
            if pair is not None and core in pair:
                return index
        return None

    def _apply_pairs(self):
        self.next_window = {pair: 0 for pair in self.pairs()}
        self.arbiter.set_pairs(self.pairs())
        self.short_sent = [False] * CORES
        self.short_last = {}

    def apb_write(self, offset, value):
        if offset == 0x000:
            if not pairing_valid(value):
                return True
            self.apb_pairing = value & 0x1F1F
            if self.apb_pairing != self.active_pairing:
                self._request_change(self.apb_pairing)
        elif offset == 0x008:
            self.irq_enable = value & 1
        elif offset == 0x00C:
            self.irq_status &= ~value & 1
        return False

    def apb_read(self, offset):
        if offset == 0x000:
            return self.apb_pairing
        if offset == 0x004:
            paired = 0
            for pair in self.pairs():
                for core in pair:
                    paired |= 1 << core
            return (1 if self.pending_pairing is not None else 0) | (paired << 1)
        if offset == 0x008:
            return self.irq_enable
        if offset == 0x00C:
            return self.irq_status
        if offset in (0x010, 0x014):
            return self.mismatch[(offset - 0x010) // 4]
        return 0

    @property
    def irq_error(self):
        return self.irq_status & self.irq_enable

    def apb_reset(self):
        # the active pairing lives in the fabric domain, so the register reads it back
        self.irq_enable = 0
        self.irq_status = 0
        self.apb_pairing = self.active_pairing if self.pending_pairing is None else self.pending_pairing

    def fabric_reset(self):
        apb = (self.apb_pairing, self.irq_enable, self.irq_status)
        self.__init__(self.arbiter.move_rule, self.resume_rule)
        self.apb_pairing, self.irq_enable, self.irq_status = apb
        self.active_pairing = self.apb_pairing
        self._apply_pairs()

    def reset_both(self):
        self.__init__(self.arbiter.move_rule, self.resume_rule)

    def _affected(self, new_value):
        old = {core: pair for pair in self.pairs() for core in pair}
        new = {core: pair for pair in decode_pairing(new_value) if pair is not None for core in pair}
        return sorted(core for core in range(CORES) if old.get(core) != new.get(core))

    def _request_change(self, value):
        self.pending_pairing = value
        for core in self._affected(value):
            self.partitions[core].set_pause(True)
        self.settle()

    # core ports

    def store(self, core, mask, address, data, last=False, epoch=None):
        result = self.partitions[core].store(mask, address, data, last, epoch)
        self.settle()
        return result

    def read(self, core, address, tag):
        self.partitions[core].read(address, tag)
        self.settle()

    def load(self, core, address):
        return self.partitions[core].load(address)

    # compare unit and handshake

    def settle(self):
        changed = True
        while changed:
            changed = self._collect() | self._compare() | self._short() | self._handshake() | self._release()

    def _collect(self):
        changed = False
        for core, partition in enumerate(self.partitions):
            if self.hold_fingerprints[core]:
                continue
            while partition.fingerprints:
                crc, window, epoch = partition.fingerprints.pop(0)
                changed = True
                if epoch != self.compare_epochs[core]:
                    continue
                if self.partner(core) is None:
                    partition.decide(False)
                    self.released_windows[core].append(window)
                    continue
                if len(self.compare_queues[core]) >= COMPARE_QUEUE_DEPTH:
                    raise ProtocolError(f"compare queue overflow, core {core}")
                self.compare_queues[core].append((crc, window))
        return changed

    def _compare(self):
        changed = False
        for pair in self.pairs():
            vocal, mute = pair
            while self.compare_queues[vocal] and self.compare_queues[mute]:
                crc_vocal, window_vocal = self.compare_queues[vocal].popleft()
                crc_mute, window_mute = self.compare_queues[mute].popleft()
                expected = self.next_window[pair]
                if window_vocal != expected or window_mute != expected:
                    raise ProtocolError(f"window {window_vocal}/{window_mute} where {expected} was due")
                changed = True
                if crc_vocal == crc_mute:
                    for core in pair:
                        self.partitions[core].decide(False)
                        self.released_windows[core].append(expected)
                    self.next_window[pair] = (expected + 1) % SEQUENCE_MODULUS
                else:
                    for core in pair:
                        self.partitions[core].decide(True)
                        self.compare_epochs[core] ^= 1
                        self.compare_queues[core].clear()
                    index = self._pair_index(vocal)
                    self.mismatch[index] = min(self.mismatch[index] + 1, 0xFFFFFFFF)
                    self.irq_status = 1
        return changed

    def short_switch(self, core):
        pair = next((pair for pair in self.pairs() if core in pair), None)
        if pair is None:
            return (self.partitions[core].status_window + UNPAIRED_SHORT_LEAD) % SEQUENCE_MODULUS
        return (self.next_window[pair] + SHORT_LEAD) % SEQUENCE_MODULUS

    def _short(self):
        changed = False
        for core in range(CORES):
            partner = self.partner(core)
            group = [core] if partner is None else [core, partner]
            enable = any(self.partitions[member].status_low for member in group)
            if enable != self.short_sent[core]:
                # one switch at a time: the next waits until the decisions have passed the last one
                if partner is None:
                    if self.partitions[core].short_command is not None:
                        continue
                else:
                    pair = next(pair for pair in self.pairs() if core in pair)
                    last = self.short_last.get(pair)
                    if last is not None and not at_or_beyond(self.next_window[pair], last):
                        continue
                window = self.short_switch(core)
                if partner is not None:
                    self.short_last[pair] = window
                for member in group:
                    self.partitions[member].short(enable, window)
                    self.short_sent[member] = enable
                changed = True
        return changed

    def _handshake(self):
        if self.pending_pairing is None:
            return False
        affected = self._affected(self.pending_pairing)
        changed = False
        for vocal, mute in self.pairs():
            if vocal not in affected:
                continue
            first, second = self.partitions[vocal], self.partitions[mute]
            if self.resume_rule and first.status_stopped and second.status_stopped \
                    and first.status_window != second.status_window:
                if sequence_difference(first.status_window, second.status_window) > 0:
                    behind, target = mute, first.status_window
                else:
                    behind, target = vocal, second.status_window
                self.partitions[behind].resume(target)
                self.resumes.append((behind, target))
                changed = True
        ready = all(self.partitions[core].status_idle for core in affected)
        ready = ready and not any(self.arbiter.holds_store(core) for core in affected)
        ready = ready and all(self.arbiter.pair_count.get(vocal, 0) == 0
                              for vocal, _ in self.pairs() if vocal in affected)
        if ready:
            self.active_pairing = self.pending_pairing
            self.pending_pairing = None
            for core in affected:
                self.partitions[core].restart()
                self.compare_queues[core].clear()
                self.partitions[core].set_pause(False)
            self._apply_pairs()
            changed = True
        return changed

    def _release(self):
        changed = False
        for core, partition in enumerate(self.partitions):
            while partition.release_stream:
                kind, item = partition.release_stream.pop(0)
                self.arbiter.push(core, kind, item)
                changed = True
        return changed

    def run_l2(self, cycles, ready0=True, ready1=True):
        for _ in range(cycles):
            self.arbiter.cycle(ready0, ready1)
            for core in range(CORES):
                if self.arbiter.freed[core]:
                    self.partitions[core].credit(self.arbiter.freed[core])
                    self.arbiter.freed[core] = 0
            self.settle()

    def l2_stores(self, core):
        return [payload for _, _, owner, kind, payload in self.arbiter.accepted if owner == core and kind == "store"]


class Core:
    """Core obligations that the checker relies on."""

    def __init__(self, checker, number):
        self.checker = checker
        self.number = number
        self.since_store = 0

    def retire_store(self, mask, address, data, last=False):
        self.since_store = 0
        return self.checker.store(self.number, mask, address, data, last)

    def retire_read(self, address, tag):
        self.since_store += 1
        self.checker.read(self.number, address, tag)

    def retire_other(self):
        self.since_store += 1
        partition = self.checker.partitions[self.number]
        if self.since_store >= IDLE_INSTRUCTION_LIMIT and not partition.status_open_empty:
            self.since_store = 0
            return self.checker.store(self.number, 0, 0, 0)
        return None
