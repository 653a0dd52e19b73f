#!/usr/bin/env python3
# ==============================================================================
# txg_ref.py    Reference model of the txg stream and used elements
# ==============================================================================

"""Expected stream and used elements of txg for one test case.

The case is a JSON object:

  queues       number of queues (QUEUES), default 64
  batch_count  BATCH.COUNT, packets per used element, default 8 (0 acts as 1)
  rings        list of {queue, base, size}: queues enabled at the start,
               with RING_BASE and RING_SIZE
  memory       list of {address, hex}: host bytes, hex string in address order
  descriptors  list of {address, addr, len, id, flags}: 16-byte packed-ring
               descriptors written to host memory; flags is an integer or a
               list of names (NEXT, WRITE, INDIRECT, AVAIL, USED)
  schedule     list of events, applied in order:
                 {"doorbell": {queue, offset, wrap}}
                 {"memory": [...], "descriptors": [...]}   host writes
                 {"enable": queue}                         CONTROL.ENABLE = 1
                 {"disable": queue}                        CONTROL.ENABLE = 0

Addresses and other numbers may be integers or strings such as "0x1000".

The device runs to quiescence after every event: each enabled queue fetches
everything published, sends its packets and writes its used elements before
the next event. A batch ends at batch_count packets or when the queue has
nothing more available. This is one legal schedule; a run with other timing
must return the same packets in the same order per queue, and its used
elements must cover them in ring order with every batch ending at a packet.

A packet that ends with a guest error is sent with its error flag set and is
never returned as used. An error found where no packet is open sends an empty
packet with the error flag. The queue then drains: its completed packets are
returned, its positions return to offset 0 with wrap 1, and it stays stopped
until an enable event.

The output is a JSON object:

  packets  list of {queue, header, payload, error, head, entries, id}: header
           is the 12-byte virtio-net header (tuser[95:0]) and payload the
           stream bytes, both hex; head, entries and id locate the packet on
           the ring
  used     list of {queue, position, id, flags, address}: one used element
           write each; the model writes it back to host memory as well
  errors   ERROR register bits that the case sets, and GUEST_ERROR per queue
"""

import argparse
import json
import sys

# ------------------------------------------------------------------------------
# Descriptor format
# ------------------------------------------------------------------------------

FLAG_NEXT     = 1 << 0
FLAG_WRITE    = 1 << 1
FLAG_INDIRECT = 1 << 2
FLAG_AVAIL    = 1 << 7
FLAG_USED     = 1 << 15

FLAG_NAMES = {
    "NEXT":     FLAG_NEXT,
    "WRITE":    FLAG_WRITE,
    "INDIRECT": FLAG_INDIRECT,
    "AVAIL":    FLAG_AVAIL,
    "USED":     FLAG_USED,
}

DESCRIPTOR_BYTES = 16
HEADER_BYTES     = 12


class GuestError(Exception):
    pass


def number(value):
    if isinstance(value, str):
        return int(value, 0)
    return int(value)


def flags_value(value):
    if isinstance(value, list):
        result = 0
        for name in value:
            result |= FLAG_NAMES[name]
        return result
    return number(value)


# ------------------------------------------------------------------------------
# Host memory
# ------------------------------------------------------------------------------

class Memory:
    def __init__(self):
        self.bytes = {}

    def write(self, address, data):
        for i, byte in enumerate(data):
            self.bytes[address + i] = byte

    def read(self, address, length):
        missing = [a for a in range(address, address + length) if a not in self.bytes]
        if missing:
            raise SystemExit(f"txg_ref: read of unwritten host memory at {missing[0]:#x}")
        return bytes(self.bytes[a] for a in range(address, address + length))

    def apply(self, event):
        for region in event.get("memory", []):
            self.write(number(region["address"]), bytes.fromhex(region["hex"]))
        for entry in event.get("descriptors", []):
            data = (number(entry["addr"]).to_bytes(8, "little")
                    + number(entry["len"]).to_bytes(4, "little")
                    + number(entry["id"]).to_bytes(2, "little")
                    + flags_value(entry["flags"]).to_bytes(2, "little"))
            self.write(number(entry["address"]), data)

    def descriptor(self, address):
        data = self.read(address, DESCRIPTOR_BYTES)
        return {
            "addr":  int.from_bytes(data[0:8], "little"),
            "len":   int.from_bytes(data[8:12], "little"),
            "id":    int.from_bytes(data[12:14], "little"),
            "flags": int.from_bytes(data[14:16], "little"),
        }


# ------------------------------------------------------------------------------
# One transmit queue
# ------------------------------------------------------------------------------

class Queue:
    def __init__(self, number_, base, size):
        self.number = number_
        self.base = base
        self.size = size
        self.enabled = True
        self.guest_error = False
        self.published = (0, 1)
        self.reset_positions()

    def reset_positions(self):
        self.fetch = (0, 1)
        self.used = (0, 1)
        self.batch = []

    def advance(self, position, count):
        offset, wrap = position
        offset += count
        while offset >= self.size:
            offset -= self.size
            wrap ^= 1
        return (offset, wrap)


class Device:
    def __init__(self, case):
        self.queue_count = number(case.get("queues", 64))
        self.batch_count = max(1, number(case.get("batch_count", 8)))
        self.memory = Memory()
        self.memory.apply(case)
        self.queues = {}
        for ring in case.get("rings", []):
            queue = number(ring["queue"])
            self.queues[queue] = Queue(queue, number(ring["base"]), number(ring["size"]))
        self.packets = []
        self.used = []
        self.error_doorbell = False
        self.error_guest = False

    # --------------------------------------------------------------------------
    # Events
    # --------------------------------------------------------------------------

    def apply(self, event):
        if "doorbell" in event:
            doorbell = event["doorbell"]
            queue = number(doorbell["queue"])
            if queue >= self.queue_count:
                self.error_doorbell = True
            elif queue in self.queues:
                self.queues[queue].published = (number(doorbell["offset"]), number(doorbell["wrap"]))
        elif "enable" in event:
            queue = self.queues[number(event["enable"])]
            if not queue.enabled:
                queue.enabled = True
                queue.guest_error = False
        elif "disable" in event:
            queue = self.queues[number(event["disable"])]
            if queue.enabled:
                self.stop(queue)
        else:
            self.memory.apply(event)

        for queue in self.queues.values():
            if queue.enabled:
                self.run(queue)

    # The published position is reset too; a later doorbell is kept for the next enable
    def stop(self, queue):
        self.end_batch(queue)
        queue.enabled = False
        queue.published = (0, 1)
        queue.reset_positions()

    # --------------------------------------------------------------------------
    # Descriptor fetch and packets
    # --------------------------------------------------------------------------

    def ring_descriptor(self, queue, position):
        return self.memory.descriptor(queue.base + DESCRIPTOR_BYTES * position[0])

    def available(self, descriptor, wrap):
        avail = 1 if descriptor["flags"] & FLAG_AVAIL else 0
        used = 1 if descriptor["flags"] & FLAG_USED else 0
        return avail == wrap and used != wrap

    def run(self, queue):
        while queue.enabled and queue.fetch != queue.published:
            progress = {"open": False, "fragments": [], "head": queue.fetch}
            try:
                packet = self.fetch_packet(queue, progress)
            except GuestError:
                self.guest(queue, progress)
                return
            if packet is None:
                break
            if not self.send(queue, packet, progress["fragments"]):
                return
        self.end_batch(queue)

    # Returns None when the chain head is not yet available (the device backs off)
    def fetch_packet(self, queue, progress):
        fragments = progress["fragments"]
        position = queue.fetch
        head = position
        entries = 0
        while True:
            descriptor = self.ring_descriptor(queue, position)
            if not self.available(descriptor, position[1]):
                if entries == 0:
                    return None
                raise GuestError("unavailable descriptor inside a chain")
            flags = descriptor["flags"]
            if flags & FLAG_WRITE:
                raise GuestError("WRITE on a transmit descriptor")

            if flags & FLAG_INDIRECT:
                if flags & FLAG_NEXT or entries > 0:
                    raise GuestError("INDIRECT inside a chain")
                queue.fetch = queue.advance(position, 1)
                progress["open"] = True
                self.fetch_table(descriptor, fragments)
                return {"head": head, "entries": 1, "id": descriptor["id"]}

            fragments.append((descriptor["addr"], descriptor["len"]))
            progress["open"] = True
            entries += 1
            position = queue.advance(position, 1)
            queue.fetch = position
            if not flags & FLAG_NEXT:
                return {"head": head, "entries": entries, "id": descriptor["id"]}
            if position == queue.published:
                raise GuestError("chain reaches the published offset")

    # Inside a table only WRITE is read; NEXT, ID, AVAIL and USED are ignored
    def fetch_table(self, descriptor, fragments):
        length = descriptor["len"]
        if length == 0 or length % DESCRIPTOR_BYTES or descriptor["addr"] % DESCRIPTOR_BYTES:
            raise GuestError("indirect table length or address")
        for index in range(length // DESCRIPTOR_BYTES):
            entry = self.memory.descriptor(descriptor["addr"] + DESCRIPTOR_BYTES * index)
            if entry["flags"] & FLAG_WRITE:
                raise GuestError("WRITE in an indirect table")
            fragments.append((entry["addr"], entry["len"]))

    def packet_bytes(self, fragments):
        data = bytearray()
        for address, length in fragments:
            data += self.memory.read(address, length)
        return bytes(data)

    # A packet shorter than its header is a guest error
    def send(self, queue, packet, fragments):
        data = self.packet_bytes(fragments)
        short = len(data) < HEADER_BYTES
        self.packets.append(self.packet_record(queue, data, short, packet["head"], packet))
        if short:
            self.guest(queue, None)
            return False
        queue.batch.append(packet)
        if len(queue.batch) == self.batch_count:
            self.end_batch(queue)
        return True

    # Header bytes beyond a short packet are zero; a packet with an error is never returned
    def packet_record(self, queue, data, error, head, packet):
        returned = packet and not error
        return {
            "queue":   queue.number,
            "header":  data[:HEADER_BYTES].ljust(HEADER_BYTES, b"\0").hex(),
            "payload": data[HEADER_BYTES:].hex(),
            "error":   error,
            "head":    head[0],
            "entries": packet["entries"] if returned else None,
            "id":      packet["id"] if returned else None,
        }

    # The open packet leaves with its error flag, or an empty packet does if none is open.
    # The queue then drains and stops.
    def guest(self, queue, progress):
        if progress:
            data = self.packet_bytes(progress["fragments"]) if progress["open"] else b""
            self.packets.append(self.packet_record(queue, data, True, progress["head"], None))
        queue.guest_error = True
        self.error_guest = True
        self.stop(queue)

    # --------------------------------------------------------------------------
    # Used elements
    # --------------------------------------------------------------------------

    def end_batch(self, queue):
        if not queue.batch:
            return
        position = queue.used
        entries = sum(packet["entries"] for packet in queue.batch)
        flags = (FLAG_AVAIL | FLAG_USED) if position[1] else 0
        self.used.append({
            "queue":    queue.number,
            "position": position[0],
            "id":       queue.batch[-1]["id"],
            "flags":    f"{flags:#06x}",
            "address":  f"{queue.base + DESCRIPTOR_BYTES * position[0]:#x}",
        })
        element = (bytes(12) + queue.batch[-1]["id"].to_bytes(2, "little") + flags.to_bytes(2, "little"))
        self.memory.write(queue.base + DESCRIPTOR_BYTES * position[0], element)
        queue.used = queue.advance(position, entries)
        queue.batch = []


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("case", help="test case (JSON)")
    parser.add_argument("-o", "--output", help="expected results (JSON), default standard output")
    parser.add_argument("--name", help="case name written into the output, default the path given")
    arguments = parser.parse_args()

    with open(arguments.case) as file:
        case = json.load(file)

    device = Device(case)
    for event in case.get("schedule", []):
        device.apply(event)

    result = {
        "generated": f"by model/txg_ref.py from {arguments.name or arguments.case}; do not edit",
        "packets": device.packets,
        "used": device.used,
        "errors": {
            "doorbell": device.error_doorbell,
            "guest": device.error_guest,
            "guest_queues": sorted(q.number for q in device.queues.values() if q.guest_error),
        },
    }
    text = json.dumps(result, indent=2) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as file:
            file.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
