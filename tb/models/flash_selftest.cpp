// SPI flash and boot-selection self-test: legal commands through the pins,
// planted protocol faults, and power loss in every step of an update
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "spi_flash.hpp"

namespace {

using tb::BootImage;
using tb::CutPattern;
using tb::SpiFlash;
using tb::SpiFlashConfig;
using tb::TestImage;

// Mode 0 master at a quarter of the mem clock (32 ns), as the writer runs:
// MOSI launched with the falling clock, MISO sampled just before it
class Master {
public:
    explicit Master(SpiFlash& flash) : flash_(flash) {}
    uint64_t time = 1000000;
    uint64_t half_ps = 16000;
    int64_t mosi_shift_ps = 0;   // planted: MOSI moved towards the rising edge
    uint64_t deselect_ps = 64000;
    uint64_t power_cut_at = UINT64_MAX;
    CutPattern cut_pattern = CutPattern::mixed;
    bool cut_in_next_busy = false;  // power lost halfway through the next program or erase
    uint64_t busy_ps = 0;

    std::vector<uint8_t> transfer(const std::vector<uint8_t>& out, size_t read_bytes, unsigned cut_after_bits = 0) {
        std::vector<uint8_t> in;
        set(false, false, out.empty() ? false : (out[0] >> 7) & 1);
        time += half_ps;
        size_t total = out.size() + read_bytes;
        uint8_t byte_in = 0;
        unsigned bits = 0;
        for (size_t i = 0; i < total; ++i) {
            for (unsigned b = 0; b < 8; ++b) {
                bool bit = i < out.size() ? (out[i] >> (7 - b)) & 1 : false;
                if (!(i == 0 && b == 0)) {
                    uint64_t at = time + static_cast<uint64_t>(mosi_shift_ps);
                    advance(at);
                    flash_.pins(at, false, false, bit);
                    mosi_ = bit;
                }
                time += half_ps;
                advance(time);
                flash_.pins(time, false, true, mosi_);
                time += half_ps - 1000;
                advance(time);
                byte_in = static_cast<uint8_t>(byte_in << 1 | flash_.miso(time));
                time += 1000;
                advance(time);
                flash_.pins(time, false, false, mosi_);
                if (++bits == cut_after_bits) {
                    time += half_ps;
                    set(true, false, mosi_);
                    time += deselect_ps;
                    return in;
                }
            }
            if (i >= out.size()) in.push_back(byte_in);
        }
        time += half_ps;
        set(true, false, mosi_);
        time += deselect_ps;
        return in;
    }

    uint8_t status() { return transfer({0x05}, 1)[0]; }
    void wait_ready() {
        unsigned polls = 0;
        while (status() & 1) {
            time += 2000000;
            if (++polls > 1000000) break;
        }
    }
    void write_enable() { transfer({0x06}, 0); }
    void program(uint32_t address, const std::vector<uint8_t>& data) {
        write_enable();
        std::vector<uint8_t> command = {0x02, uint8_t(address >> 16), uint8_t(address >> 8), uint8_t(address)};
        command.insert(command.end(), data.begin(), data.end());
        transfer(command, 0);
        cut_if_asked();
        wait_ready();
    }
    void erase(uint32_t address, uint8_t opcode = 0xD8) {
        write_enable();
        transfer({opcode, uint8_t(address >> 16), uint8_t(address >> 8), uint8_t(address)}, 0);
        cut_if_asked();
        wait_ready();
    }
    std::vector<uint8_t> read(uint32_t address, size_t length) {
        return transfer({0x03, uint8_t(address >> 16), uint8_t(address >> 8), uint8_t(address)}, length);
    }

private:
    void cut_if_asked() {
        if (!cut_in_next_busy) return;
        cut_in_next_busy = false;
        power_cut_at = time + busy_ps / 2;
    }
    void set(bool cs_n, bool clock, bool mosi) {
        advance(time);
        flash_.pins(time, cs_n, clock, mosi);
        mosi_ = mosi;
    }
    void advance(uint64_t t) {
        if (t >= power_cut_at && flash_.powered()) {
            flash_.power_loss(power_cut_at, cut_pattern);
            power_cut_at = UINT64_MAX;
        }
    }
    SpiFlash& flash_;
    bool mosi_ = false;
};

SpiFlashConfig short_busy() {
    SpiFlashConfig config;
    config.program_ps = 20000000;      // 20 us
    config.block_erase_ps = 200000000; // 200 us
    config.subsector_erase_ps = 50000000;
    return config;
}

constexpr uint32_t golden_base = 0x400000;

void load_board(SpiFlash& flash, const std::vector<uint8_t>& primary, const std::vector<uint8_t>& golden) {
    flash.load(0, primary);
    flash.load(golden_base, golden);
    flash.load(0xFF0000, tb::jump_record(golden_base));
}

// The writer's update order, step by step; power_step cuts the power while
// step number power_step runs
struct Update {
    std::vector<uint8_t> image;
    int steps() const { return 1 + blocks() + pages() - 1 + 1; }
    int blocks() const { return static_cast<int>((image.size() + 0xFFFF) / 0x10000); }
    int pages() const { return static_cast<int>((image.size() + 255) / 256); }
    std::vector<uint8_t> page(int p) const {
        std::vector<uint8_t> data(256, 0xFF);
        for (int i = 0; i < 256 && p * 256 + i < static_cast<int>(image.size()); ++i) data[i] = image[p * 256 + i];
        return data;
    }
    // Runs the steps. The cut at step cut_step comes halfway through its
    // busy time, or with in_transfer 2 us into its SPI transfer.
    void run(SpiFlash& flash, Master& master, int cut_step, uint64_t busy_ps, bool in_transfer = false) {
        int step = 0;
        auto arm = [&]() {
            if (step != cut_step) return;
            if (in_transfer) {
                master.power_cut_at = master.time + 2000000;
            } else {
                master.cut_in_next_busy = true;
                master.busy_ps = busy_ps;
            }
        };
        arm();
        master.program(0, std::vector<uint8_t>(256, 0x00));  // invalidate
        if (!flash.powered()) return;
        for (int b = 0; b < blocks(); ++b) {
            ++step;
            arm();
            master.erase(static_cast<uint32_t>(b) << 16);
            if (!flash.powered()) return;
        }
        for (int p = 1; p < pages(); ++p) {
            ++step;
            arm();
            master.program(static_cast<uint32_t>(p) << 8, page(p));
            if (!flash.powered()) return;
        }
        ++step;
        arm();
        master.program(0, page(0));
    }
};

const char* boot_name(BootImage image) {
    switch (image) {
        case BootImage::primary: return "primary";
        case BootImage::golden: return "golden";
        case BootImage::partial_primary: return "partial primary";
        case BootImage::none: return "none";
    }
    return "?";
}

}  // namespace

int main() {
    int failures = 0;
    auto verdict = [&](bool ok, const std::string& text) {
        std::printf("flash-selftest: %s %s\n", ok ? "PASS" : "FAIL", text.c_str());
        if (!ok) ++failures;
    };

    std::vector<uint8_t> old_image = TestImage::make(0x01D, 0x23456, 1);
    std::vector<uint8_t> new_image = TestImage::make(0x2E3, 0x21000, 2);
    std::vector<uint8_t> golden_image = TestImage::make(0x601D, 0x20000, 3);

    // Legal commands through the pins
    {
        SpiFlash flash(short_busy());
        Master master(flash);
        std::vector<uint8_t> id = master.transfer({0x9F}, 3);
        uint32_t jedec = uint32_t(id[0]) << 16 | uint32_t(id[1]) << 8 | id[2];
        std::vector<uint8_t> data(256);
        for (unsigned i = 0; i < 256; ++i) data[i] = static_cast<uint8_t>(i * 7 + 3);
        master.program(0x012300, data);
        bool programmed = master.read(0x012300, 256) == data;
        std::vector<uint8_t> partial = {0xA5, 0x5A};
        master.program(0x0123FF, partial);  // wraps within the page
        bool wrapped = flash.byte(0x0123FF) == (data[255] & 0xA5) && flash.byte(0x012300) == (data[0] & 0x5A);
        master.erase(0x012345, 0x20);
        bool erased = master.read(0x012000, 16) == std::vector<uint8_t>(16, 0xFF) && flash.byte(0x013000) == 0xFF;
        master.program(0x020000, data);
        master.erase(0x02FFFF);
        bool block = flash.read(0x020000, 256) == std::vector<uint8_t>(256, 0xFF);
        bool ok = jedec == 0xEF4018 && programmed && wrapped && erased && block && !flash.failed();
        char text[200];
        std::snprintf(text, sizeof text, "legal commands: ID 0x%06x, program %d, page wrap %d, subsector erase %d, block erase %d%s%s",
                      jedec, programmed, wrapped, erased, block, flash.failed() ? ", " : "", flash.first_error().c_str());
        verdict(ok, text);
    }

    // Planted protocol faults
    struct Plant {
        const char* name;
        const char* expected;
        std::function<void(Master&)> run;
    };
    std::vector<Plant> plants = {
        {"program without write enable", "without a write enable",
         [](Master& m) { m.transfer({0x02, 0, 1, 0, 0x12}, 0); }},
        {"read while busy", "while the flash is busy",
         [](Master& m) { m.write_enable(); m.transfer({0xD8, 0, 0, 0}, 0); m.read(0, 4); }},
        {"READ at 62.5 MHz", "clock period",
         [](Master& m) { m.half_ps = 8000; m.read(0, 4); }},
        {"MOSI 1 ns before the rising clock", "before a rising clock",
         [](Master& m) { m.mosi_shift_ps = 15000; m.read(0, 1); }},
        {"chip select high for 20 ns", "chip select high for",
         [](Master& m) { m.deselect_ps = 20000; m.status(); m.status(); }},
        {"erase in the golden image", "golden image",
         [](Master& m) { m.erase(golden_base + 0x10000); }},
        {"unsupported chip erase", "unsupported command 0xc7",
         [](Master& m) { m.write_enable(); m.transfer({0xC7}, 0); }},
    };
    for (const auto& plant : plants) {
        SpiFlash flash(short_busy());
        Master master(flash);
        plant.run(master);
        bool caught = false;
        for (const auto& error : flash.errors())
            if (error.find(plant.expected) != std::string::npos) caught = true;
        verdict(caught, std::string("planted ") + plant.name + ": " + (flash.failed() ? flash.first_error() : "no error reported"));
    }

    // Chip select rising inside a byte leaves the command unexecuted, and is no error
    {
        SpiFlash flash(short_busy());
        Master master(flash);
        master.write_enable();
        master.transfer({0x02, 0, 0, 0, 0x00, 0x00}, 0, 44);
        bool ok = flash.cut_transfers() == 1 && flash.byte(0) == 0xFF && !flash.busy(master.time) && !flash.failed();
        verdict(ok, "program cut after 44 bits: not executed, " + std::to_string(flash.cut_transfers()) + " cut transfer");
    }

    // Boot selection
    {
        SpiFlash flash(short_busy());
        load_board(flash, old_image, golden_image);
        auto boot = tb::boot_select(flash);
        verdict(boot.image == BootImage::primary && boot.identity == 0x01D, std::string("boot of an intact primary: ") + boot.reason);
        flash.load(0, std::vector<uint8_t>(256, 0));
        boot = tb::boot_select(flash);
        verdict(boot.image == BootImage::golden && boot.identity == 0x601D, std::string("boot with page 0 invalidated: ") + boot.reason);
    }

    // The counterexample of the update order without the invalidate: a cut
    // erase of block 0 that keeps page 0 leaves a partial primary
    {
        SpiFlash flash(short_busy());
        load_board(flash, old_image, golden_image);
        Master master(flash);
        master.cut_pattern = CutPattern::first_page_kept;
        master.power_cut_at = master.time + 400000 + 100000000;
        master.erase(0);
        flash.power_on(master.time);
        auto boot = tb::boot_select(flash);
        verdict(boot.image == BootImage::partial_primary, std::string("erase of block 0 cut without an invalidate: ") +
                                                            boot_name(boot.image) + ", " + boot.reason);
    }

    // A full update in order boots the new image; a power loss in every step
    // boots the golden image until page 0 is programmed
    Update update{new_image};
    {
        SpiFlash flash(short_busy());
        load_board(flash, old_image, golden_image);
        Master master(flash);
        update.run(flash, master, -1, 0);
        auto boot = tb::boot_select(flash);
        verdict(boot.image == BootImage::primary && boot.identity == 0x2E3 && !flash.failed(),
                std::string("complete update: ") + boot.reason + (flash.failed() ? ", " + flash.first_error() : ""));
    }
    // The sweep uses an image of two blocks and 259 pages, and cuts the
    // invalidate, both erases, the first two and last two pages and page 0
    Update small{TestImage::make(0x3F4, 0x10300, 4)};
    unsigned golden_boots = 0, old_boots = 0, wrong = 0, runs = 0;
    int last = small.steps() - 1;
    for (int step : {0, 1, 2, 3, 4, 150, last - 2, last - 1, last}) {
        for (int variant = 0; variant < 3; ++variant) {
            CutPattern pattern = variant == 1 ? CutPattern::first_page_kept : CutPattern::mixed;
            bool in_transfer = variant == 2;
            ++runs;
            SpiFlashConfig config = short_busy();
            config.seed = 100 + static_cast<uint64_t>(step);
            SpiFlash flash(config);
            load_board(flash, old_image, golden_image);
            Master master(flash);
            master.cut_pattern = pattern;
            bool erase_step = step >= 1 && step <= small.blocks();
            small.run(flash, master, step, erase_step ? config.block_erase_ps : config.program_ps, in_transfer);
            bool cut = !flash.powered();
            flash.power_on(master.time);
            auto boot = tb::boot_select(flash);
            bool golden_ok = boot.image == BootImage::golden && boot.identity == 0x601D;
            // a cut inside the invalidate's transfer changes nothing, so the old image still boots
            bool old_ok = step == 0 && in_transfer && boot.image == BootImage::primary && boot.identity == 0x01D &&
                          flash.read(0, old_image.size()) == old_image;
            bool golden_intact = flash.read(golden_base, golden_image.size()) == golden_image;
            if (cut && (golden_ok || old_ok) && golden_intact && !flash.failed()) {
                golden_boots += golden_ok;
                old_boots += old_ok;
            } else {
                ++wrong;
                std::printf("flash-selftest: power loss in step %d: %s (%s)%s\n", step, boot_name(boot.image), boot.reason.c_str(),
                            cut ? "" : ", the cut never happened");
            }
        }
    }
    verdict(wrong == 0 && golden_boots > 0, "power loss in " + std::to_string(runs) + " runs over the " +
                                                std::to_string(small.steps()) + " update steps: " + std::to_string(golden_boots) +
                                                " golden boots, " + std::to_string(old_boots) +
                                                " old primary boots (cut before anything was written), " +
                                                std::to_string(wrong) + " wrong");

    std::printf("flash-selftest: %s\n", failures == 0 ? "PASS" : "FAIL");
    return failures == 0 ? 0 : 1;
}
