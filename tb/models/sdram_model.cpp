#include "sdram_model.hpp"

#include <cinttypes>
#include <cstdarg>
#include <cstdio>

namespace tb {

namespace {

constexpr int64_t long_ago = -1000000;

// Output turn-on after the clock edge (tLZ of such parts, assumed)
constexpr uint64_t turn_on_ps = 1000;

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
    char text[512];
    va_list arguments;
    va_start(arguments, pattern);
    std::vsnprintf(text, sizeof text, pattern, arguments);
    va_end(arguments);
    return text;
}

}  // namespace

SdramModel::SdramModel(const SdramTiming& timing, uint64_t seed)
    : timing_(timing), random_state_(seed * 0x9e3779b97f4a7c15ull + 0x2545f4914f6cdd1dull),
      storage_(banks * rows) {}

uint16_t SdramModel::garbage() {
    random_state_ ^= random_state_ << 13;
    random_state_ ^= random_state_ >> 7;
    random_state_ ^= random_state_ << 17;
    return static_cast<uint16_t>(random_state_ >> 16);
}

std::array<uint16_t, SdramModel::columns>& SdramModel::row_data(unsigned bank, unsigned row) {
    auto& slot = storage_[bank * rows + row];
    if (!slot) {
        // power-up contents: a fixed pattern of each row, different after every loss
        slot = std::make_unique<std::array<uint16_t, columns>>();
        uint64_t state = (uint64_t(bank) << 20 | row) * 0xd6e8feb86659fd93ull + contents_generation_ * 0xa0761d6478bd642full + 1;
        for (auto& word : *slot) {
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
            word = static_cast<uint16_t>(state >> 24);
        }
    }
    return *slot;
}

const std::array<uint16_t, SdramModel::columns>* SdramModel::row_if_any(unsigned bank, unsigned row) const {
    return storage_[bank * rows + row].get();
}

uint16_t SdramModel::peek(unsigned bank, unsigned row, unsigned column) const {
    const auto* data = row_if_any(bank % banks, row % rows);
    if (data) return (*data)[column % columns];
    return const_cast<SdramModel*>(this)->row_data(bank % banks, row % rows)[column % columns];
}

void SdramModel::poke(unsigned bank, unsigned row, unsigned column, uint16_t value) {
    row_data(bank % banks, row % rows)[column % columns] = value;
}

// Column {A[11:8], A[5:1]}, bank A[7:6], row A[24:12]: consecutive 64-byte
// blocks rotate over the banks
namespace {
unsigned bank_of(uint32_t a) { return (a >> 6) & 3; }
unsigned row_of(uint32_t a) { return (a >> 12) & 0x1FFF; }
unsigned column_of(uint32_t a) { return ((a >> 8) & 0xF) << 5 | ((a >> 1) & 0x1F); }
}  // namespace

uint32_t SdramModel::peek_word(uint32_t byte_address) const {
    auto half = [this](uint32_t a) { return peek(bank_of(a), row_of(a), column_of(a)); };
    return uint32_t(half(byte_address & ~3u)) | uint32_t(half((byte_address & ~3u) + 2)) << 16;
}

void SdramModel::poke_word(uint32_t byte_address, uint32_t value) {
    uint32_t a = byte_address & ~3u;
    poke(bank_of(a), row_of(a), column_of(a), static_cast<uint16_t>(value));
    a += 2;
    poke(bank_of(a), row_of(a), column_of(a), static_cast<uint16_t>(value >> 16));
}

SdramModel::Command SdramModel::decode(const SdramPins& pins) {
    if (pins.cs_n) return Command::inhibit;
    unsigned code = (pins.ras_n ? 4u : 0u) | (pins.cas_n ? 2u : 0u) | (pins.we_n ? 1u : 0u);
    switch (code) {
        case 7: return Command::nop;
        case 3: return Command::activate;
        case 5: return Command::read;
        case 4: return Command::write;
        case 2: return Command::precharge;
        case 1: return Command::refresh;
        case 0: return Command::mode;
        case 6: return Command::burst_stop;
    }
    return Command::invalid;
}

const char* SdramModel::name(Command command) {
    switch (command) {
        case Command::inhibit: return "INHIBIT";
        case Command::nop: return "NOP";
        case Command::activate: return "ACTIVE";
        case Command::read: return "READ";
        case Command::write: return "WRITE";
        case Command::precharge: return "PRECHARGE";
        case Command::refresh: return "AUTO REFRESH";
        case Command::mode: return "LOAD MODE REGISTER";
        case Command::burst_stop: return "BURST TERMINATE";
        case Command::invalid: break;
    }
    return "invalid command";
}

std::string SdramModel::where() const {
    return format("cycle %" PRId64 " (%.3f us)", cycle_, static_cast<double>(time_ps_) * 1e-6);
}

void SdramModel::fail(const std::string& text) {
    // the first few are enough to find the cause; later ones are counted
    if (errors_.size() < 20) errors_.push_back("sdram: " + text);
    else if (errors_.size() == 20) errors_.push_back("sdram: more violations follow, not listed");
}

void SdramModel::check_gap(const char* rule, int64_t since, unsigned needed, const std::string& what) {
    if (cycle_ - since < static_cast<int64_t>(needed))
        fail(format("%s violated at %s: %s, %" PRId64 " cycle(s) apart, needs %u", rule, where().c_str(), what.c_str(),
                    cycle_ - since, needed));
}

void SdramModel::controller_reset() {
    if (state_ == State::powerup) return;
    state_ = State::wait_precharge;
    init_refreshes_seen_ = 0;
    refresh_deadline_ = -1;
    for (auto& slot : storage_) slot.reset();
    ++contents_generation_;
}

void SdramModel::start_precharge(unsigned bank, int64_t at) {
    Bank& b = banks_[bank];
    if (!b.active) return;
    if (at - b.activated < static_cast<int64_t>(timing_.tras))
        fail(format("tRAS violated at %s: bank %u precharged %" PRId64 " cycle(s) after ACTIVE, needs %u", where().c_str(),
                    bank, at - b.activated, timing_.tras));
    if (at - b.last_write_data < static_cast<int64_t>(timing_.twr))
        fail(format("tWR violated at %s: bank %u precharged %" PRId64 " cycle(s) after its last write data, needs %u",
                    where().c_str(), bank, at - b.last_write_data, timing_.twr));
    b.active = false;
    b.precharged = at;
    b.auto_precharge_at = -1;
}

void SdramModel::end_read_outputs_from(int64_t edge, int bank) {
    std::deque<Output> kept;
    for (const auto& output : outputs_)
        if (output.edge < edge || (bank >= 0 && output.bank != static_cast<unsigned>(bank))) kept.push_back(output);
    outputs_.swap(kept);
}

void SdramModel::take_command(Command command, const SdramPins& pins) {
    unsigned bank = pins.ba & 3;
    unsigned address = pins.address & 0x1FFF;
    bool all_or_auto = (address >> 10) & 1;

    // Start-up order: power-up wait, PRECHARGE ALL, refreshes, mode register
    if (state_ != State::ready) {
        if (state_ == State::powerup) {
            fail(format("%s at %s, before the power-up wait of %u cycles ended", name(command), where().c_str(),
                        timing_.powerup_cycles));
            return;
        }
        bool expected = (state_ == State::wait_precharge && command == Command::precharge && all_or_auto) ||
                        (state_ == State::refreshing && command == Command::refresh) ||
                        (state_ == State::wait_mode && (command == Command::refresh || command == Command::mode));
        if (!expected) {
            const char* wanted = state_ == State::wait_precharge ? "PRECHARGE ALL"
                               : state_ == State::refreshing     ? "AUTO REFRESH"
                                                                 : "AUTO REFRESH or LOAD MODE REGISTER";
            fail(format("initialisation order: %s at %s, expected %s (%u of %u refreshes seen)", name(command),
                        where().c_str(), wanted, init_refreshes_seen_, timing_.init_refreshes));
            return;
        }
    }

    // Nothing but NOP within tMRD of a mode register load or tRFC of a refresh
    check_gap("tMRD", last_mode_, timing_.tmrd, std::string(name(command)) + " after LOAD MODE REGISTER");
    check_gap("tRFC", last_refresh_, timing_.trfc, std::string(name(command)) + " after AUTO REFRESH");

    Bank& b = banks_[bank];
    for (unsigned i = 0; i < banks; ++i) {
        bool addressed = i == bank || (command == Command::precharge && all_or_auto);
        bool touches = command == Command::read || command == Command::write || command == Command::precharge;
        if (touches && addressed && banks_[i].auto_precharge_at >= 0)
            fail(format("%s to bank %u at %s while its auto precharge is pending", name(command), i, where().c_str()));
    }

    switch (command) {
        case Command::activate: {
            if (b.active) {
                fail(format("ACTIVE to bank %u at %s, which already has row %u open", bank, where().c_str(), b.row));
                break;
            }
            check_gap("tRP", b.precharged, timing_.trp, format("ACTIVE to bank %u after its PRECHARGE", bank));
            check_gap("tRC", b.activated, timing_.trc, format("ACTIVE to bank %u after its previous ACTIVE", bank));
            check_gap("tRRD", last_activate_, timing_.trrd, "ACTIVE after an ACTIVE of another bank");
            b.active = true;
            b.row = address;
            b.activated = cycle_;
            last_activate_ = cycle_;
            break;
        }
        case Command::read:
        case Command::write: {
            bool write = command == Command::write;
            if (!b.active) {
                fail(format("%s to bank %u at %s, which has no open row", name(command), bank, where().c_str()));
                break;
            }
            check_gap("tRCD", b.activated, timing_.trcd, format("%s to bank %u after its ACTIVE", name(command), bank));
            unsigned column = address & 0x1FF;
            if (address & 0x1800 || address & 0x200)
                fail(format("%s at %s with address bits above A10 or A9 set (0x%04x)", name(command), where().c_str(), address));

            // A new burst ends every burst under way
            write_bursts_.clear();
            end_read_outputs_from(write ? cycle_ : cycle_ + timing_.cas_latency);
            if (write) {
                ++write_commands_;
                write_bursts_.push_back({true, bank, b.row, column, 0, cycle_});
                if (all_or_auto) b.auto_precharge_at = cycle_ + timing_.burst_length - 1 + timing_.twr;
            } else {
                ++read_commands_;
                auto& data = row_data(bank, b.row);
                for (unsigned i = 0; i < timing_.burst_length; ++i) {
                    unsigned c = (column & ~(timing_.burst_length - 1)) | ((column + i) & (timing_.burst_length - 1));
                    outputs_.push_back({cycle_ + timing_.cas_latency + i, bank, data[c]});
                }
                if (all_or_auto) b.auto_precharge_at = cycle_ + timing_.burst_length;
            }
            break;
        }
        case Command::precharge: {
            // A precharge ends a burst of its bank: a write at once, read data CL - 1 cycles on
            for (unsigned i = 0; i < banks; ++i) {
                if (!(all_or_auto || i == bank)) continue;
                if (!write_bursts_.empty() && write_bursts_.front().bank == i) write_bursts_.clear();
                start_precharge(i, cycle_);
            }
            end_read_outputs_from(cycle_ + timing_.cas_latency, all_or_auto ? -1 : static_cast<int>(bank));
            if (state_ == State::wait_precharge) state_ = State::refreshing;
            break;
        }
        case Command::refresh: {
            for (unsigned i = 0; i < banks; ++i) {
                if (banks_[i].active) fail(format("AUTO REFRESH at %s with bank %u active", where().c_str(), i));
                check_gap("tRP", banks_[i].precharged, timing_.trp, format("AUTO REFRESH after the PRECHARGE of bank %u", i));
                check_gap("tRC", banks_[i].activated, timing_.trc, format("AUTO REFRESH after the ACTIVE of bank %u", i));
            }
            last_refresh_ = cycle_;
            ++refreshes_;
            if (state_ == State::refreshing || state_ == State::wait_mode) {
                if (++init_refreshes_seen_ >= timing_.init_refreshes) state_ = State::wait_mode;
            }
            if (state_ == State::ready) refresh_deadline_ = cycle_ + timing_.refresh_interval + timing_.refresh_late;
            break;
        }
        case Command::mode: {
            for (unsigned i = 0; i < banks; ++i)
                if (banks_[i].active) fail(format("LOAD MODE REGISTER at %s with bank %u active", where().c_str(), i));
            unsigned burst_code = timing_.burst_length == 8 ? 3 : timing_.burst_length == 4 ? 2
                                : timing_.burst_length == 2 ? 1 : 0;
            unsigned wanted = (timing_.cas_latency << 4) | burst_code;
            unsigned latency = (address >> 4) & 7;
            if (address != wanted || pins.ba != 0)
                fail(format("mode register loaded with 0x%04x (bank %u) at %s: CAS latency %u, burst code %u, %s burst, "
                            "write burst mode %u, expected 0x%04x (CAS latency %u, burst of %u, sequential)",
                            address, pins.ba, where().c_str(), latency, address & 7,
                            (address & 8) ? "interleaved" : "sequential", (address >> 9) & 1, wanted,
                            timing_.cas_latency, timing_.burst_length));
            mode_register_ = address;
            last_mode_ = cycle_;
            if (state_ == State::wait_mode) {
                state_ = State::ready;
                refresh_deadline_ = last_refresh_ + timing_.refresh_interval + timing_.refresh_late;
            }
            break;
        }
        case Command::burst_stop: {
            write_bursts_.clear();
            end_read_outputs_from(cycle_ + timing_.cas_latency);
            break;
        }
        case Command::invalid:
        case Command::inhibit:
        case Command::nop:
            break;
    }
}

void SdramModel::step_bursts(const SdramPins& pins) {
    if (write_bursts_.empty()) return;
    Burst& burst = write_bursts_.front();
    unsigned c = (burst.column & ~(timing_.burst_length - 1)) | ((burst.column + burst.done) & (timing_.burst_length - 1));
    auto& data = row_data(burst.bank, burst.row);
    uint16_t value = data[c];
    if (!(pins.dqm & 1)) value = static_cast<uint16_t>((value & 0xFF00) | (pins.dq & 0x00FF));
    if (!(pins.dqm & 2)) value = static_cast<uint16_t>((value & 0x00FF) | (pins.dq & 0xFF00));
    if ((pins.dqm & 3) != 3) {
        uint16_t wanted = static_cast<uint16_t>(((pins.dqm & 1) ? 0 : 0x00FF) | ((pins.dqm & 2) ? 0 : 0xFF00));
        if ((pins.dq_enable & wanted) != wanted)
            fail(format("write data at %s for bytes the controller does not drive (enable 0x%04x)", where().c_str(),
                        pins.dq_enable));
        ++words_written_;
    }
    data[c] = value;
    banks_[burst.bank].last_write_data = cycle_;
    if (++burst.done == timing_.burst_length) write_bursts_.clear();
}

void SdramModel::schedule_outputs(uint64_t time_ps) {
    while (!outputs_.empty() && outputs_.front().edge < cycle_) outputs_.pop_front();
    const Output* next = nullptr;
    for (const auto& output : outputs_)
        if (output.edge == cycle_ + 1) next = &output;
    uint16_t next_enable = 0;
    if (next) {
        // DQM takes the read output two clocks later
        unsigned dqm = dqm_history_.size() > 1 ? dqm_history_[1] : 3;
        next_enable = static_cast<uint16_t>(((dqm & 1) ? 0 : 0x00FF) | ((dqm & 2) ? 0 : 0xFF00));
    }
    uint16_t driving = drive_events_.empty() ? drive_now_.enable : drive_events_.back().enable;
    uint64_t hold_end = time_ps + timing_.toh_ps + 2 * timing_.flight_min_ps;
    uint64_t valid_from = time_ps + timing_.tac_ps + 2 * timing_.flight_max_ps;
    if (driving) {
        if (next && next_enable) drive_events_.push_back({hold_end, garbage(), next_enable});
        else drive_events_.push_back({hold_end, 0, 0});
    } else if (next && next_enable) {
        drive_events_.push_back({time_ps + turn_on_ps + 2 * timing_.flight_min_ps, garbage(), next_enable});
    }
    if (next && next_enable) drive_events_.push_back({valid_from, next->value, next_enable});
}

void SdramModel::clock_edge(uint64_t time_ps, const SdramPins& pins) {
    ++cycle_;
    time_ps_ = time_ps;

    // setup time of the pins against this edge
    if (timing_.check_pin_timing && have_edge_ && last_pin_change_ + timing_.tis_ps > time_ps && last_pin_change_ > last_edge_time_)
        fail(format("tIS violated at %s: pins changed %.3f ns before the clock edge, needs %.1f ns", where().c_str(),
                    static_cast<double>(time_ps - last_pin_change_) * 1e-3, static_cast<double>(timing_.tis_ps) * 1e-3));
    last_edge_time_ = time_ps;
    have_edge_ = true;
    last_pins_ = pins;

    SdramDrive device = drive(time_ps);
    if (device.enable & pins.dq_enable)
        fail(format("data bus contention at %s: the device drives 0x%04x and the controller 0x%04x", where().c_str(),
                    device.enable, pins.dq_enable));

    dqm_history_.push_front(pins.dqm & 3);
    if (dqm_history_.size() > 4) dqm_history_.pop_back();

    if (state_ == State::powerup && cycle_ >= static_cast<int64_t>(timing_.powerup_cycles)) state_ = State::wait_precharge;

    // CKE: power-down, self refresh and clock suspend are not used by the
    // controller. Before the initialisation starts CKE may stay low.
    bool started = state_ == State::refreshing || state_ == State::wait_mode || state_ == State::ready;
    if (started && !pins.cke)
        fail(format("CKE low at %s after the initialisation began (power-down and clock suspend are not modelled)",
                    where().c_str()));
    bool command_taken = pins.cke && (previous_cke_ || state_ == State::powerup);
    previous_cke_ = pins.cke;

    // automatic precharges due at this edge
    for (unsigned i = 0; i < banks; ++i)
        if (banks_[i].auto_precharge_at == cycle_) start_precharge(i, cycle_);

    Command command = command_taken ? decode(pins) : Command::nop;
    if (command == Command::invalid) fail(format("undecodable command at %s", where().c_str()));

    // write data of a burst under way comes before any command that ends it
    bool ends_burst = command == Command::read || command == Command::write || command == Command::burst_stop ||
                      (command == Command::precharge && !write_bursts_.empty() &&
                       (((pins.address >> 10) & 1) || write_bursts_.front().bank == (pins.ba & 3u)));
    if (!ends_burst) step_bursts(pins);
    if (command != Command::nop && command != Command::inhibit) take_command(command, pins);
    if (command == Command::write) step_bursts(pins);

    if (state_ == State::ready && refresh_deadline_ >= 0 && cycle_ > refresh_deadline_) {
        fail(format("refresh interval exceeded at %s: no AUTO REFRESH within %u cycles of the last one", where().c_str(),
                    timing_.refresh_interval + timing_.refresh_late));
        refresh_deadline_ = cycle_ + timing_.refresh_interval + timing_.refresh_late;
    }

    schedule_outputs(time_ps);
}

void SdramModel::pins_changed(uint64_t time_ps, const SdramPins& pins) {
    bool command_pins = pins.cke != last_pins_.cke || pins.cs_n != last_pins_.cs_n || pins.ras_n != last_pins_.ras_n ||
                        pins.cas_n != last_pins_.cas_n || pins.we_n != last_pins_.we_n || pins.ba != last_pins_.ba ||
                        pins.address != last_pins_.address || pins.dqm != last_pins_.dqm ||
                        ((pins.dq ^ last_pins_.dq) & pins.dq_enable) != 0;
    if (command_pins) {
        if (timing_.check_pin_timing && have_edge_ && time_ps < last_edge_time_ + timing_.tih_ps)
            fail(format("tIH violated at %s: pins changed %.3f ns after the clock edge, needs %.1f ns", where().c_str(),
                        static_cast<double>(time_ps - last_edge_time_) * 1e-3, static_cast<double>(timing_.tih_ps) * 1e-3));
        last_pin_change_ = time_ps;
    }
    last_pins_ = pins;
    SdramDrive device = drive(time_ps);
    if (device.enable & pins.dq_enable)
        fail(format("data bus contention at %.3f us: the device drives 0x%04x and the controller 0x%04x",
                    static_cast<double>(time_ps) * 1e-6, device.enable, pins.dq_enable));
}

SdramDrive SdramModel::drive(uint64_t time_ps) {
    while (!drive_events_.empty() && drive_events_.front().time <= time_ps) {
        drive_now_ = {drive_events_.front().value, drive_events_.front().enable};
        drive_events_.pop_front();
    }
    return drive_now_;
}

uint64_t SdramModel::next_drive_change(uint64_t time_ps) const {
    for (const auto& event : drive_events_)
        if (event.time > time_ps) return event.time;
    return UINT64_MAX;
}

}  // namespace tb
