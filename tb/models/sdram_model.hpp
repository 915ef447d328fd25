// Behavioural 256-Mbit x16 SDR SDRAM with timing and protocol checks
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <memory>
#include <string>
#include <vector>

namespace tb {

// Device figures in clocks of 8 ns, as in the specification's SDRAM section.
// The refresh limit is the controller's promise (one refresh every 976
// cycles, taken at most 38 cycles late), which is stricter than the part's
// own 8,192 refreshes in any 64 ms.
struct SdramTiming {
    uint64_t clock_ps = 8000;
    unsigned cas_latency = 3;
    unsigned burst_length = 8;
    unsigned trcd = 2;
    unsigned trp = 2;
    unsigned tras = 6;
    unsigned trc = 8;
    unsigned trfc = 9;
    unsigned twr = 2;
    unsigned trrd = 2;
    unsigned tmrd = 2;
    unsigned refresh_interval = 976;
    unsigned refresh_late = 38;
    unsigned powerup_cycles = 12500;
    unsigned init_refreshes = 2;

    // Pin timing at the FPGA: the device sees the clock a flight time after
    // the pin, and its data arrives a flight time later again
    uint64_t tac_ps = 5400;
    uint64_t toh_ps = 2700;
    uint64_t tis_ps = 1500;
    uint64_t tih_ps = 800;
    uint64_t flight_max_ps = 1000;
    uint64_t flight_min_ps = 800;
    bool check_pin_timing = true;
};

// Controller side of the bus, as the pins hold it
struct SdramPins {
    bool cke = false;
    bool cs_n = true;
    bool ras_n = true;
    bool cas_n = true;
    bool we_n = true;
    unsigned ba = 0;
    unsigned address = 0;  // 13 bits
    unsigned dqm = 3;
    uint16_t dq = 0;
    uint16_t dq_enable = 0;  // bits the controller drives
};

struct SdramDrive {
    uint16_t value = 0;
    uint16_t enable = 0;
};

class SdramModel {
public:
    static constexpr unsigned banks = 4;
    static constexpr unsigned rows = 8192;
    static constexpr unsigned columns = 512;

    explicit SdramModel(const SdramTiming& timing = SdramTiming{}, uint64_t seed = 1);

    // Rising edge of sdram_clk at the FPGA pin, with the pins as they were just before it
    void clock_edge(uint64_t time_ps, const SdramPins& pins);

    // Every change of the controller's pins, for setup, hold and bus contention
    void pins_changed(uint64_t time_ps, const SdramPins& pins);

    // What the device drives onto dq at the FPGA pins at this time
    SdramDrive drive(uint64_t time_ps);
    // Time of the next change of the device's drive after time_ps, UINT64_MAX for none
    uint64_t next_drive_change(uint64_t time_ps) const;

    bool failed() const { return !errors_.empty(); }
    const std::vector<std::string>& errors() const { return errors_; }
    std::string first_error() const { return errors_.empty() ? std::string() : errors_.front(); }

    bool initialized() const { return state_ == State::ready; }
    uint64_t cycle() const { return cycle_; }
    uint64_t refreshes() const { return refreshes_; }
    uint64_t reads() const { return read_commands_; }
    uint64_t writes() const { return write_commands_; }
    uint64_t words_written() const { return words_written_; }

    // Backdoor with the specification's byte address map (column
    // {A[11:8], A[5:1]}, bank A[7:6], row A[24:12]; the halfword at a in bits 15:0)
    uint32_t peek_word(uint32_t byte_address) const;
    void poke_word(uint32_t byte_address, uint32_t value);
    uint16_t peek(unsigned bank, unsigned row, unsigned column) const;
    void poke(unsigned bank, unsigned row, unsigned column, uint16_t value);

    // The controller's domain went into reset. Its refreshes stop, so the
    // contents are lost (the specification does not guarantee them), and the
    // next PRECHARGE ALL, refreshes and mode register are checked as a new
    // initialisation. The power-up wait is not asked for again.
    void controller_reset();

private:
    enum class State { powerup, wait_precharge, refreshing, wait_mode, ready };
    enum class Command { inhibit, nop, activate, read, write, precharge, refresh, mode, burst_stop, invalid };

    struct Bank {
        bool active = false;
        unsigned row = 0;
        int64_t activated = -1000000;
        int64_t precharged = -1000000;  // cycle the precharge began, explicit or automatic
        int64_t last_write_data = -1000000;
        int64_t auto_precharge_at = -1;  // pending automatic precharge
    };
    struct Burst {
        bool write = false;
        unsigned bank = 0;
        unsigned row = 0;
        unsigned column = 0;
        unsigned done = 0;
        int64_t start = 0;
    };
    struct Output {
        int64_t edge;  // edge at which the controller takes this word
        unsigned bank;
        uint16_t value;
    };
    struct DriveEvent {
        uint64_t time;
        uint16_t value;
        uint16_t enable;
    };

    static Command decode(const SdramPins& pins);
    static const char* name(Command command);
    void fail(const std::string& text);
    std::string where() const;
    void check_gap(const char* rule, int64_t since, unsigned needed, const std::string& what);
    void take_command(Command command, const SdramPins& pins);
    void end_read_outputs_from(int64_t edge, int bank = -1);
    void step_bursts(const SdramPins& pins);
    void start_precharge(unsigned bank, int64_t at);
    void schedule_outputs(uint64_t time_ps);
    std::array<uint16_t, columns>& row_data(unsigned bank, unsigned row);
    const std::array<uint16_t, columns>* row_if_any(unsigned bank, unsigned row) const;
    uint16_t garbage();

    SdramTiming timing_;
    uint64_t random_state_;
    std::vector<std::unique_ptr<std::array<uint16_t, columns>>> storage_;
    std::vector<std::string> errors_;

    State state_ = State::powerup;
    uint64_t contents_generation_ = 0;
    int64_t cycle_ = -1;
    uint64_t time_ps_ = 0;
    bool previous_cke_ = false;
    unsigned init_refreshes_seen_ = 0;
    std::array<Bank, banks> banks_{};
    int64_t last_activate_ = -1000000;
    int64_t last_refresh_ = -1000000;
    int64_t last_mode_ = -1000000;
    int64_t refresh_deadline_ = -1;
    uint64_t refreshes_ = 0;
    uint64_t read_commands_ = 0;
    uint64_t write_commands_ = 0;
    uint64_t words_written_ = 0;
    unsigned mode_register_ = 0;

    std::vector<Burst> write_bursts_;
    std::deque<Output> outputs_;
    std::deque<unsigned> dqm_history_;  // dqm at the last edges, newest first
    std::deque<DriveEvent> drive_events_;
    SdramDrive drive_now_{};

    uint64_t last_pin_change_ = 0;
    uint64_t last_edge_time_ = 0;
    bool have_edge_ = false;
    SdramPins last_pins_{};
};

}  // namespace tb
