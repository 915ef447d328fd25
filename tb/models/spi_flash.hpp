// Behavioural configuration SPI flash with power loss, and the device's boot selection
#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

namespace tb {

// A 128-Mbit part with 64 KiB blocks, 4 KiB subsectors and 256-byte pages,
// as the specification's flash layout assumes. Busy times default to the
// specification's typical figures; a top-level case shortens them, because a
// simulated 0.15 s erase would take hours.
struct SpiFlashConfig {
    uint32_t size_bytes = 16u << 20;
    uint32_t jedec_id = 0xEF4018;
    uint64_t program_ps = 700000000ull;       // 0.7 ms
    uint64_t block_erase_ps = 150000000000ull; // 0.15 s
    uint64_t subsector_erase_ps = 45000000000ull;
    uint64_t seed = 1;

    // Pin timing (assumed figures of such parts)
    uint64_t output_valid_ps = 8000;   // clock low to MISO valid
    uint64_t output_hold_ps = 1000;    // MISO held after the clock falls
    uint64_t read_period_ps = 20000;   // 50 MHz for READ (0x03)
    uint64_t period_ps = 9600;         // 104 MHz for the other commands
    uint64_t clock_high_ps = 4000;
    uint64_t clock_low_ps = 4000;
    uint64_t data_setup_ps = 2000;
    uint64_t data_hold_ps = 3000;
    uint64_t select_setup_ps = 5000;   // chip select low to the first rising clock
    uint64_t select_hold_ps = 5000;    // last rising clock to chip select high
    uint64_t deselect_ps = 50000;      // chip select high between commands

    // Addresses at or above this are the golden image and the jump record,
    // which only a programmer writes. Any erase or program reaching them
    // through the pins is an error.
    uint32_t protected_from = 0x400000;
};

enum class FlashOperationKind { program, block_erase, subsector_erase };

// What a cut erase leaves in each page of its region: chosen at random
// (as it was, erased or garbage), all garbage, or the worst case for the
// update order, the first page of the block as it was and the rest garbage
enum class CutPattern { mixed, garbage, first_page_kept };

struct FlashOperation {
    FlashOperationKind kind;
    uint32_t address;
    uint64_t start_ps;
    uint64_t end_ps;
    bool cut = false;  // power was lost before it finished
};

class SpiFlash {
public:
    explicit SpiFlash(const SpiFlashConfig& config = SpiFlashConfig{});

    // Pins as the FPGA drives them (CCLK through USRMCLK), on every change
    void pins(uint64_t time_ps, bool cs_n, bool clock, bool mosi);
    // MISO at this time (1 through the board's pull-up when the flash does not drive it)
    bool miso(uint64_t time_ps);
    uint64_t next_miso_change(uint64_t time_ps) const;

    // Power. A loss cuts the transfer and any program or erase under way,
    // whose region is left undefined: each page of a cut erase is left as it
    // was, erased, or garbage, and a cut program leaves garbage in its page.
    void power_loss(uint64_t time_ps, CutPattern pattern = CutPattern::mixed);
    void power_on(uint64_t time_ps);
    bool powered() const { return powered_; }
    bool busy(uint64_t time_ps);

    // Backdoor, for images a programmer wrote and for checks
    void load(uint32_t address, const std::vector<uint8_t>& bytes);
    std::vector<uint8_t> read(uint32_t address, size_t length) const;
    uint8_t byte(uint32_t address) const { return memory_[address % config_.size_bytes]; }

    const std::vector<FlashOperation>& operations() const { return operations_; }
    uint64_t commands() const { return commands_; }
    uint64_t cut_transfers() const { return cut_transfers_; }

    bool failed() const { return !errors_.empty(); }
    const std::vector<std::string>& errors() const { return errors_; }
    std::string first_error() const { return errors_.empty() ? std::string() : errors_.front(); }

private:
    void fail(const std::string& text);
    void finish_operations(uint64_t time_ps);
    void end_command(uint64_t time_ps);
    void output_bit(uint64_t time_ps);
    uint8_t status();
    uint8_t garbage();

    SpiFlashConfig config_;
    std::vector<uint8_t> memory_;
    uint64_t random_state_;
    std::vector<std::string> errors_;
    std::vector<FlashOperation> operations_;

    bool powered_ = true;
    bool write_enable_ = false;
    bool in_progress_ = false;  // the last operation has not finished
    uint64_t busy_until_ = 0;
    uint32_t program_address_ = 0;
    std::vector<uint8_t> program_data_;

    // transfer state
    bool selected_ = false;
    bool last_cs_n_ = true;
    bool last_clock_ = false;
    bool last_mosi_ = false;
    uint64_t selected_at_ = 0;
    uint64_t deselected_at_ = 0;
    uint64_t last_rise_ = 0;
    uint64_t last_fall_ = 0;
    uint64_t last_mosi_change_ = 0;
    unsigned bits_ = 0;
    uint8_t shift_ = 0;
    std::vector<uint8_t> received_;
    uint8_t opcode_ = 0;
    uint32_t read_address_ = 0;
    uint8_t out_byte_ = 0;
    unsigned out_bit_ = 8;
    bool output_active_ = false;
    uint64_t commands_ = 0;
    uint64_t cut_transfers_ = 0;

    struct MisoEvent {
        uint64_t time;
        bool value;
    };
    std::deque<MisoEvent> miso_events_;
    bool miso_now_ = true;
};

// Test images and the device's choice at configuration
struct TestImage {
    static constexpr uint32_t sync_offset = 0x40;  // after a header, as ecppack writes one
    static std::vector<uint8_t> make(uint32_t identity, uint32_t length, uint64_t seed);
    // CRC-32 of bytes 0x100 to 0x100 + length - 1, as the writer's verify takes it
    static uint32_t verify_crc(const std::vector<uint8_t>& image);
};

enum class BootImage { primary, golden, partial_primary, none };

struct BootResult {
    BootImage image = BootImage::none;
    uint32_t identity = 0;
    std::string reason;
};

// The device loads the primary image at 0 when its first page holds the sync
// word and the image is complete (its own CRC holds), and otherwise follows
// the jump record at 0xFF0000 to the golden image. A valid first page in
// front of an incomplete image is reported as partial_primary, the outcome
// the update order exists to prevent.
BootResult boot_select(const SpiFlash& flash);
std::vector<uint8_t> jump_record(uint32_t golden_address);

}  // namespace tb
