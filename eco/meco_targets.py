# Signals of the revision 0x02 patch, as functions of register states
# Read by eco/net_match.py --targets. Each is an array over the simulated patterns.


def number(state, name, width):
    return sum(state(f"{name}[{bit}]") << bit for bit in range(width))


def hot_page_queue(state):
    arrival = [state(f"hot_pages.arrival_valid[{bank}]") for bank in range(4)]
    queue_space = (64 - number(state, "hot_pages.queue_count", 7)) & 0x7F
    staging_space = (8 - number(state, "hot_pages.staging_count", 4)) & 0xF
    clear_space = (8 - number(state, "hot_pages.clear_count", 4)) & 0xF
    drop = []
    rank = 0
    for bank in range(4):
        accept = arrival[bank] & (rank < queue_space) & (rank < staging_space)
        drop.append(arrival[bank] & (1 - accept))
        rank = (rank + arrival[bank]) & 3
    request = [state("hot_pages.popped")] + drop
    write = []
    rank = 0
    for source in range(5):
        write.append(request[source] & (rank < clear_space))
        rank = (rank + request[source]) & 7
    return drop, write, clear_space


def lost(state):
    drop, write, _ = hot_page_queue(state)
    result = 0
    for bank in range(4):
        result = result | (drop[bank] & (1 - write[bank + 1]))
    return result


def address_is(state, value):
    address = number(state, "access_address", 7)
    return (address == value).astype(int)


TARGETS = {
    "lost": lost,
    "drop_any": lambda state: sum(hot_page_queue(state)[0]) > 0,
    **{f"drop[{bank}]": (lambda bank: lambda state: hot_page_queue(state)[0][bank])(bank) for bank in range(4)},
    **{f"clear_write[{source}]": (lambda source: lambda state: hot_page_queue(state)[1][source])(source)
       for source in range(5)},
    **{f"clear_space_below[{limit}]": (lambda limit: lambda state: hot_page_queue(state)[2] < limit)(limit)
       for limit in range(1, 6)},
    "address_identity": lambda state: address_is(state, 0),
    "address_status": lambda state: address_is(state, 3),
}


def fresh_count(state, bank):
    entry = state(f"counter[{bank}].counts.word_entry")
    return [entry * state(f"counter[{bank}].counts.word_data[{32 + bit}]")
            + (1 - entry) * state(f"counter[{bank}].counts.word_data[{bit}]") for bit in range(12)]


def reset(state):
    return 1 - state("core_reset_sync.stage[1]")


def threshold_set(state):
    return (number(state, "counter[0].counts.threshold", 12) != 0).astype(int)


def saturated(state, bank):
    result = 1
    for bit in fresh_count(state, bank):
        result = result * bit
    return result


for bank in range(4):
    for bit in range(12):
        TARGETS[f"fresh_count[{bank}][{bit}]"] = (lambda bank, bit: lambda state: fresh_count(state, bank)[bit])(bank, bit)
    TARGETS[f"saturated[{bank}]"] = (lambda bank: lambda state: saturated(state, bank))(bank)
    TARGETS[f"fresh_and_migrate[{bank}]"] = (lambda bank: lambda state:
        state(f"counter[{bank}].counts.nominate_gate.enable") * state("counter[0].counts.migrate_enable"))(bank)
TARGETS["reset"] = reset
TARGETS["threshold_set"] = threshold_set
TARGETS["threshold_set_out_of_reset"] = lambda state: threshold_set(state) * (1 - reset(state))
TARGETS["migrate"] = lambda state: state("counter[0].counts.migrate_enable")
for bank in range(4):
    TARGETS[f"fresh[{bank}]"] = (lambda bank: lambda state: state(f"counter[{bank}].counts.nominate_gate.enable"))(bank)
TARGETS["migrate_threshold_set_out_of_reset"] = lambda state: (state("counter[0].counts.migrate_enable")
                                                               * threshold_set(state) * (1 - reset(state)))
for bank in range(4):
    TARGETS[f"fresh_migrate_threshold[{bank}]"] = (lambda bank: lambda state:
        state(f"counter[{bank}].counts.nominate_gate.enable") * state("counter[0].counts.migrate_enable")
        * threshold_set(state) * (1 - reset(state)))(bank)
