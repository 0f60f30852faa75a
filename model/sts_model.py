# ----------------------------------------------------------------------------
# sts_model.py : transaction-level reference model of lane and top
# ----------------------------------------------------------------------------

import functools
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

CAPACITY     = 341
HANDLES      = 2048
BAND         = 1 << 20
SEQ_MODULUS  = 1 << 24
SEQ_WINDOW   = 1 << 23
PRICE_MASK   = (1 << 32) - 1

OP_INSERT    = 1
OP_CANCEL    = 2

RISE         = 0
FALL         = 1

LIVE         = 0
DROP         = 1
REFUSED_FULL = 2
REFUSED_BAND = 3

LANES        = 8
TOP_TARGET   = 8


def sequence_compare(first, second):
    distance = (second.seq - first.seq) % SEQ_MODULUS
    if distance == 0:
        return 0
    return -1 if distance < SEQ_WINDOW else 1

# ----------------------------------------------------------------------------
# Release format
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Release:
    status: int
    side:   int
    handle: int
    gen:    int
    offset: int
    seq:    int
    free:   bool = field(default=False, compare=False)

    def word(self):
        return (self.status << 59
                | self.side << 58
                | self.handle << 47
                | self.gen << 43
                | (self.offset & (BAND - 1)) << 23
                | (self.seq & (SEQ_WINDOW - 1)))

    def __str__(self):
        names = ("live", "drop", "full", "band")
        return (f"{names[self.status]} side {self.side} handle {self.handle} "
                f"gen {self.gen} offset {self.offset} seq {self.seq:#x}")


def decode(word):
    return Release(status = (word >> 59) & 3,
                   side   = (word >> 58) & 1,
                   handle = (word >> 47) & (HANDLES - 1),
                   gen    = (word >> 43) & 15,
                   offset = (word >> 23) & (BAND - 1),
                   seq    = word & (SEQ_WINDOW - 1))


@dataclass
class Order:
    handle:  int
    gen:     int
    offset:  int
    seq:     int
    arrival: int

# ----------------------------------------------------------------------------
# One side of a lane
# ----------------------------------------------------------------------------


class Side:

    def __init__(self, side):
        self.side = side
        self.reset()

    def reset(self):
        self.orders   = []
        self.gens     = [0] * HANDLES
        self.seq_next = 0
        self.arrivals = 0

    def stale(self, order):
        return order.gen != self.gens[order.handle]

    def insert(self, handle, offset):
        if len(self.orders) >= CAPACITY:
            return Release(REFUSED_FULL, self.side, handle, 0, offset, 0)
        self.orders.append(Order(handle, self.gens[handle], offset,
                                 self.seq_next, self.arrivals))
        self.seq_next = (self.seq_next + 1) % SEQ_MODULUS
        self.arrivals += 1
        return None

    def cancel(self, handle):
        self.gens[handle] = (self.gens[handle] + 1) % 16

    def crossed(self, order, distance):
        if self.side == RISE:
            return order.offset <= distance
        return order.offset >= distance

    def sort_key(self, order):
        price = order.offset if self.side == RISE else -order.offset
        return (price, order.arrival)

    def key_order(self, orders):
        # Orders at one price leave in sequence order, compared modulo 2^24.
        # Arrival order stands in only where the window does not hold.
        ordered = sorted(orders, key=self.sort_key)
        loose = self.outside_window(ordered)
        result = []
        for offset in dict.fromkeys(order.offset for order in ordered):
            group = [order for order in ordered if order.offset == offset]
            if offset not in loose:
                group.sort(key=functools.cmp_to_key(sequence_compare))
            result += group
        return result, loose

    def trigger(self, distance):
        popped, loose = self.key_order(order for order in self.orders
                                       if self.crossed(order, distance))
        self.orders = [order for order in self.orders
                       if not self.crossed(order, distance)]
        releases = []
        for order in popped:
            status = DROP if self.stale(order) else LIVE
            releases.append(Release(status, self.side, order.handle,
                                    order.gen, order.offset, order.seq,
                                    free=order.offset in loose))
        return releases

    def outside_window(self, popped):
        # Sequence order at one price holds only within the window, so
        # the prices whose orders span more than it have no defined order.
        loose = set()
        for order in popped:
            for other in popped:
                if other.offset != order.offset or other is order:
                    continue
                if other.arrival <= order.arrival:
                    continue
                distance = (other.seq - order.seq) % SEQ_MODULUS
                if not 1 <= distance < SEQ_WINDOW:
                    loose.add(order.offset)
        return loose

    def scrub(self):
        removed = sorted((order for order in self.orders
                          if self.stale(order)),
                         key=self.sort_key)
        self.orders = [order for order in self.orders if not self.stale(order)]
        return [Release(DROP, self.side, order.handle, order.gen,
                        order.offset, order.seq) for order in removed]

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------


class Lane:

    def __init__(self):
        self.sides = (Side(RISE), Side(FALL))
        self.reset()

    def reset(self):
        for side in self.sides:
            side.reset()
        self.enable     = 0
        self.base       = 0
        self.commands   = 0
        self.lives      = 0
        self.drops      = 0
        self.refusals   = 0
        self.errors     = 0

    def count(self, releases):
        for release in releases:
            if release.status == LIVE:
                self.lives += 1
            elif release.status == DROP:
                self.drops += 1
            else:
                self.refusals += 1
        return releases

    # registers

    def write(self, address, value):
        value &= PRICE_MASK
        if address == 0:
            self.enable = value & 1
        elif address == 1:
            self.base = value
        elif address in (2, 3):
            self.sides[address - 2].seq_next = value % SEQ_MODULUS
        elif address == 10:
            self.errors &= ~value

    def read(self, address):
        values = {
            0:  self.enable,
            1:  self.base,
            2:  self.sides[RISE].seq_next,
            3:  self.sides[FALL].seq_next,
            4:  len(self.sides[RISE].orders),
            5:  len(self.sides[FALL].orders),
            6:  self.commands,
            7:  self.lives,
            8:  self.drops,
            9:  self.refusals,
            10: self.errors,
            11: 1,
        }
        return values.get(address, 0) & PRICE_MASK

    # commands and events

    def command(self, op, side, handle, price):
        if not self.enable or op not in (OP_INSERT, OP_CANCEL):
            return []
        self.commands += 1
        heap = self.sides[side]
        if op == OP_CANCEL:
            heap.cancel(handle)
            return []
        # The band runs from the base to base + BAND - 1 as numbers
        offset = price - self.base
        if not 0 <= offset < BAND:
            return self.count([Release(REFUSED_BAND, side, handle, 0,
                                       offset & (BAND - 1), 0)])
        refusal = heap.insert(handle, offset)
        return self.count([refusal] if refusal else [])

    def event(self, price):
        if not self.enable:
            return []
        distance = (price & PRICE_MASK) - self.base
        releases = []
        for side in self.sides:
            releases += side.trigger(distance)
        return self.count(releases)

    def scrub(self):
        releases = []
        for side in self.sides:
            releases += side.scrub()
        return self.count(releases)

    def stale_count(self):
        return sum(side.stale(order) for side in self.sides
                   for order in side.orders)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------


class Top:

    def __init__(self):
        self.lanes = [Lane() for _ in range(LANES)]
        self.reset()

    def reset(self):
        for lane in self.lanes:
            lane.reset()
        self.binding          = [0] * LANES
        self.discarded_cmds   = 0
        self.discarded_events = 0

    def route(self, contract):
        for number, entry in enumerate(self.binding):
            if entry >> 16 & 1 and entry & 0xFFFF == contract:
                return number
        return None

    def command(self, word):
        op       = word >> 93 & 7
        side     = word >> 92 & 1
        contract = word >> 76 & 0xFFFF
        handle   = word >> 65 & (HANDLES - 1)
        price    = word & PRICE_MASK
        number   = self.route(contract)
        if number is None or op not in (OP_INSERT, OP_CANCEL):
            self.discarded_cmds += 1
            return []
        releases = self.lanes[number].command(op, side, handle, price)
        return [(number, release) for release in releases]

    def event(self, word):
        contract = word >> 48 & 0xFFFF
        number   = self.route(contract)
        if number is None:
            self.discarded_events += 1
            return []
        releases = self.lanes[number].event(word & PRICE_MASK)
        return [(number, release) for release in releases]

    def scrub(self):
        return [(number, release) for number, lane in enumerate(self.lanes)
                for release in lane.scrub()]

    def write(self, target, address, value):
        if target < LANES:
            self.lanes[target].write(address, value)
        elif target == TOP_TARGET and address < LANES:
            self.binding[address] = value & 0x1FFFF

    def read(self, target, address):
        if target < LANES:
            return self.lanes[target].read(address)
        if target != TOP_TARGET:
            return 0
        if address < LANES:
            return self.binding[address]
        values = {8: (1 << LANES) - 1,
                  9: self.discarded_cmds,
                  10: self.discarded_events}
        return values.get(address, 0) & PRICE_MASK


def top_release_word(number, release):
    return number << 61 | release.word()
