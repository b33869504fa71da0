// Buffer reservation registers, probes and totals

namespace {

constexpr uint32_t kIrqStatus = 0x000004;
constexpr uint32_t kSharedFree = 0x00000F;
constexpr uint32_t kPauseFree = 0x000048;
constexpr uint32_t kReserveBase = 0x000050;
constexpr uint32_t kGroupCellsBase = 0x000070;
constexpr uint32_t kRefusedBit = 1u << 6;
constexpr uint32_t kPauseFreeReset = 1344u << 16 | 1152u;

// The host block's side: what RESERVE and PAUSE_FREE read back, the
// refusal bit, and accepted writes that the cell manager has yet to apply
struct ReserveHost {
    uint32_t reserve[oxted::kGroups] = {};
    uint32_t pause_free = kPauseFreeReset;
    bool core_ready = false;
    bool refused = false;
    bool last_accepted = false;
    int refusals = 0;
    std::deque<std::pair<int, uint32_t>> waiting;
};

ReserveHost reserve_host;

// Model figures at the last operation probe, for the settled names. The
// model runs ahead of the device while a resume's frees are still being
// probed, and behind it while frees wait for the resume, so it is compared
// only outside those times.
struct Totals {
    bool exact = false;
    int free = 0;
    int unused = 0;
    int shared = 0;
    int shared_free = 0;
    int checks = 0;
    int failures = 0;
};

Totals totals;

void snapshot_totals() {
    totals.exact = deferred_frees.empty() && settled_seqs.empty() && !model->link_faulted();
    totals.free = model->free_cells();
    totals.unused = model->reserved_unused();
    totals.shared = model->shared_used();
    totals.shared_free = model->shared_free();
}

void reserve_device_reset() {
    reserve_host = ReserveHost();
}

// RESERVE, PAUSE_FREE, IRQ_STATUS and the core reset bit, as the host
// block should take them. Returns false where the model's configuration
// must keep its old value.
bool reserve_host_write(uint32_t address, uint32_t value) {
    oxted::Config& config = model->config();
    if (address == 0x000002 && (value & 0x400)) {
        reserve_host.core_ready = false;
    } else if (address == kIrqStatus) {
        if (value & kRefusedBit)
            reserve_host.refused = false;
    } else if (address >= kReserveBase && address < kReserveBase + oxted::kGroups) {
        int group = int(address - kReserveBase);
        int cells = int(value & 0xFFF);
        int code = int((value >> 16) & 0xF);
        bool accepted = oxted::reserve_allowed(config, group, cells, code, reserve_host.core_ready);
        reserve_host.last_accepted = accepted;
        if (accepted) {
            reserve_host.reserve[group] = value & 0xF0FFF;
            reserve_host.waiting.emplace_back(group, uint32_t(code << 12 | cells));
        } else {
            reserve_host.refused = true;
            reserve_host.refusals++;
        }
        note("RESERVE %d: %d cells, factor code %d, %s", group, cells, code,
             accepted ? "accepted" : "refused");
        return false;
    } else if (address == kPauseFree) {
        int xoff = int(value & 0xFFF);
        int xon = int((value >> 16) & 0xFFF);
        bool accepted = oxted::pause_free_allowed(config, xoff, xon);
        reserve_host.last_accepted = accepted;
        if (accepted) {
            reserve_host.pause_free = value & 0x0FFF0FFF;
            config.pause_free_xoff = uint16_t(xoff);
            config.pause_free_xon = uint16_t(xon);
        } else {
            reserve_host.refused = true;
            reserve_host.refusals++;
            note("PAUSE_FREE XOFF %d XON %d refused", xoff, xon);
        }
        return false;
    }
    return true;
}

// End-of-test reads of the reservation registers
void reserve_check_addresses(std::vector<uint32_t>& addresses) {
    addresses.push_back(kIrqStatus);
    addresses.push_back(kPauseFree);
    addresses.push_back(kSharedFree);
    for (int group = 0; group < oxted::kGroups; group++) {
        addresses.push_back(kReserveBase + uint32_t(group));
        addresses.push_back(kGroupCellsBase + uint32_t(group));
    }
}

bool reserve_check_value(uint32_t address, uint32_t value) {
    if (address == kIrqStatus) {
        check(bool(value & kRefusedBit) == reserve_host.refused,
              "IRQ_STATUS 0x%08x: configuration write refused bit %d, expected %d", value,
              bool(value & kRefusedBit), reserve_host.refused);
    } else if (address == kPauseFree) {
        check(value == reserve_host.pause_free, "PAUSE_FREE reads 0x%08x, expected 0x%08x", value,
              reserve_host.pause_free);
    } else if (address == kSharedFree) {
        check(int(value) == model->shared_free(), "SHARED_FREE %u, model %d", value,
              model->shared_free());
    } else if (address >= kReserveBase && address < kReserveBase + oxted::kGroups) {
        int group = int(address - kReserveBase);
        check(value == reserve_host.reserve[group], "RESERVE %d reads 0x%08x, expected 0x%08x",
              group, value, reserve_host.reserve[group]);
    } else if (address >= kGroupCellsBase && address < kGroupCellsBase + oxted::kGroups) {
        int group = int(address - kGroupCellsBase);
        check(int(value) == model->group_cells(group), "GROUP_CELLS %d: %u, model %d", group,
              value, model->group_cells(group));
    } else {
        return false;
    }
    return true;
}

}  // namespace

extern "C" {

// STATUS bit 12 was read set
void tb_core_ready() {
    reserve_host.core_ready = true;
}

int tb_reserve_accepted() {
    return reserve_host.last_accepted ? 1 : 0;
}

int tb_reserve_refusals() {
    return reserve_host.refusals;
}

// An accepted write must be applied within 8 core_clk cycles of taking
// effect, which the caller has waited for
void tb_reserve_applied() {
    check(reserve_host.waiting.empty(), "accepted RESERVE write to group %d not applied",
          reserve_host.waiting.empty() ? -1 : reserve_host.waiting.front().first);
    reserve_host.waiting.clear();
}

void tb_probe_reserve(int group, int value) {
    probes_seen++;
    if (reserve_host.waiting.empty() || reserve_host.waiting.front().first != group ||
        reserve_host.waiting.front().second != uint32_t(value)) {
        fail("RESERVE %d = 0x%04x applied, which no accepted write asked for", group, value);
    } else {
        reserve_host.waiting.pop_front();
    }
    try {
        model->reserve(group, value & 0xFFF, (value >> 12) & 0xF);
    } catch (const std::exception& error) {
        model_call_failed("reserve", error);
    }
    snapshot_totals();
}

// The cell manager's names, read the cycle after an admission, free or
// RESERVE probe, against each other and against the model
void tb_reserve_totals(int free_count, int unused, int shared, int shared_free, int count_sum,
                       int unused_sum, int shared_sum) {
    totals.checks++;
    if (planted == "totals" && totals.checks == 5)
        shared++;
    int expected_free = std::max(0, free_count - unused);
    bool good = count_sum == oxted::kCells - free_count && shared_free == expected_free &&
                free_count == shared_free + std::min(unused, free_count) &&
                unused == unused_sum && shared == shared_sum;
    bool model_good = !totals.exact ||
                      (free_count == totals.free && unused == totals.unused &&
                       shared == totals.shared && shared_free == totals.shared_free);
    if (good && model_good) {
        checks_passed++;
        return;
    }
    if (totals.failures++ >= 8)
        checks_failed++;
    else if (good)
        fail("reservation totals against the model: free %d, model %d; U %d, model %d; S %d, "
             "model %d; Fs %d, model %d", free_count, totals.free, unused, totals.unused, shared,
             totals.shared, shared_free, totals.shared_free);
    else
        fail("reservation totals: free %d, group counts sum to %d; U %d, recomputed %d; S %d, "
             "recomputed %d; Fs %d, expected %d", free_count, count_sum, unused, unused_sum,
             shared, shared_sum, shared_free, expected_free);
}

void tb_reserve_summary() {
    note("reservations: %d totals checks, %d failed, %d configuration writes refused",
         totals.checks, totals.failures, reserve_host.refusals);
}

// Model figures for the tests
int tb_group_cells(int group) {
    return model->group_cells(group);
}

int tb_shared_free() {
    return model->shared_free();
}

int tb_port_drops(int port, int cause) {
    return int(model->drops(port, cause));
}

int tb_port_admitted(int port) {
    return int(phys[port].admitted_frames);
}

}  // extern "C"
