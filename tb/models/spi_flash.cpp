#include "spi_flash.hpp"

#include <cstdarg>
#include <cstdio>

#include "rgmii_phy.hpp"

namespace tb {

namespace {

constexpr uint32_t page_bytes = 256;
constexpr uint32_t block_bytes = 0x10000;
constexpr uint32_t subsector_bytes = 0x1000;
constexpr uint32_t jump_address = 0xFF0000;
constexpr uint8_t sync_word[4] = {0xFF, 0xFF, 0xBD, 0xB3};

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
    char text[400];
    va_list arguments;
    va_start(arguments, pattern);
    std::vsnprintf(text, sizeof text, pattern, arguments);
    va_end(arguments);
    return text;
}

double us(uint64_t time_ps) { return static_cast<double>(time_ps) * 1e-6; }

const char* operation_name(FlashOperationKind kind) {
    switch (kind) {
        case FlashOperationKind::program: return "page program";
        case FlashOperationKind::block_erase: return "block erase";
        case FlashOperationKind::subsector_erase: return "subsector erase";
    }
    return "operation";
}

}  // namespace

SpiFlash::SpiFlash(const SpiFlashConfig& config)
    : config_(config), memory_(config.size_bytes, 0xFF), random_state_(config.seed * 0x9e3779b97f4a7c15ull + 77) {}

void SpiFlash::fail(const std::string& text) {
    if (errors_.size() < 20) errors_.push_back("flash: " + text);
}

uint8_t SpiFlash::garbage() {
    random_state_ ^= random_state_ << 13;
    random_state_ ^= random_state_ >> 7;
    random_state_ ^= random_state_ << 17;
    return static_cast<uint8_t>(random_state_ >> 32);
}

void SpiFlash::load(uint32_t address, const std::vector<uint8_t>& bytes) {
    for (size_t i = 0; i < bytes.size(); ++i) memory_[(address + i) % config_.size_bytes] = bytes[i];
}

std::vector<uint8_t> SpiFlash::read(uint32_t address, size_t length) const {
    std::vector<uint8_t> bytes(length);
    for (size_t i = 0; i < length; ++i) bytes[i] = memory_[(address + i) % config_.size_bytes];
    return bytes;
}

void SpiFlash::finish_operations(uint64_t time_ps) {
    if (!in_progress_ || time_ps < busy_until_) return;
    FlashOperation& operation = operations_.back();
    if (operation.kind == FlashOperationKind::program) {
        for (size_t i = 0; i < program_data_.size(); ++i) {
            uint32_t address = (program_address_ & ~(page_bytes - 1)) | ((program_address_ + i) & (page_bytes - 1));
            memory_[address] &= program_data_[i];
        }
    } else {
        uint32_t size = operation.kind == FlashOperationKind::block_erase ? block_bytes : subsector_bytes;
        uint32_t base = operation.address & ~(size - 1);
        for (uint32_t i = 0; i < size; ++i) memory_[base + i] = 0xFF;
    }
    in_progress_ = false;
    write_enable_ = false;
}

bool SpiFlash::busy(uint64_t time_ps) {
    finish_operations(time_ps);
    return in_progress_;
}

uint8_t SpiFlash::status() { return static_cast<uint8_t>((in_progress_ ? 1 : 0) | (write_enable_ ? 2 : 0)); }

void SpiFlash::power_loss(uint64_t time_ps, CutPattern pattern) {
    finish_operations(time_ps);
    if (in_progress_) {
        FlashOperation& operation = operations_.back();
        operation.cut = true;
        operation.end_ps = time_ps;
        if (operation.kind == FlashOperationKind::program) {
            uint32_t base = operation.address & ~(page_bytes - 1);
            for (uint32_t i = 0; i < page_bytes; ++i) memory_[base + i] &= garbage();
        } else {
            // each page left as it was, erased or garbage, at least one of them damaged
            uint32_t size = operation.kind == FlashOperationKind::block_erase ? block_bytes : subsector_bytes;
            uint32_t base = operation.address & ~(size - 1);
            bool damaged = false;
            for (uint32_t page = 0; page < size / page_bytes; ++page) {
                unsigned outcome = pattern == CutPattern::garbage ? 2 : garbage() % 3;
                if (pattern == CutPattern::first_page_kept) outcome = page == 0 ? 0 : 2;
                if (!damaged && page == size / page_bytes - 1) outcome = 2;
                for (uint32_t i = 0; i < page_bytes; ++i) {
                    uint8_t& cell = memory_[base + page * page_bytes + i];
                    if (outcome == 1) cell = 0xFF;
                    if (outcome == 2) cell = garbage();
                }
                damaged = damaged || outcome == 2;
            }
        }
    }
    in_progress_ = false;
    write_enable_ = false;
    selected_ = false;
    output_active_ = false;
    miso_events_.clear();
    miso_now_ = true;
    powered_ = false;
}

void SpiFlash::power_on(uint64_t time_ps) {
    powered_ = true;
    deselected_at_ = time_ps;
    selected_ = false;
    // a transfer starts only at the next falling chip select
    last_cs_n_ = true;
}

bool SpiFlash::miso(uint64_t time_ps) {
    while (!miso_events_.empty() && miso_events_.front().time <= time_ps) {
        miso_now_ = miso_events_.front().value;
        miso_events_.pop_front();
    }
    return powered_ ? miso_now_ : true;
}

uint64_t SpiFlash::next_miso_change(uint64_t time_ps) const {
    for (const auto& event : miso_events_)
        if (event.time > time_ps) return event.time;
    return UINT64_MAX;
}

void SpiFlash::output_bit(uint64_t time_ps) {
    if (out_bit_ >= 8) {
        if (opcode_ == 0x05) out_byte_ = status();
        else if (opcode_ == 0x9F) {
            unsigned index = read_address_++;
            out_byte_ = index < 3 ? static_cast<uint8_t>(config_.jedec_id >> (16 - 8 * index)) : 0;
        } else {
            out_byte_ = memory_[read_address_ % config_.size_bytes];
            read_address_ = (read_address_ + 1) % config_.size_bytes;
        }
        out_bit_ = 0;
    }
    bool value = (out_byte_ >> (7 - out_bit_)) & 1;
    ++out_bit_;
    miso_events_.push_back({time_ps + config_.output_hold_ps, static_cast<bool>(garbage() & 1)});
    miso_events_.push_back({time_ps + config_.output_valid_ps, value});
}

void SpiFlash::end_command(uint64_t time_ps) {
    output_active_ = false;
    miso_events_.push_back({time_ps + config_.output_hold_ps, true});
    if (received_.empty()) return;
    ++commands_;
    if (bits_ % 8 != 0) {
        // chip select rose inside a byte: the flash ignores the command
        ++cut_transfers_;
        return;
    }
    uint8_t opcode = received_[0];
    auto address = [&]() -> uint32_t {
        return (uint32_t(received_[1]) << 16 | uint32_t(received_[2]) << 8 | received_[3]) % config_.size_bytes;
    };
    switch (opcode) {
        case 0x06:
            if (received_.size() == 1 && !in_progress_) write_enable_ = true;
            break;
        case 0x04:
            if (!in_progress_) write_enable_ = false;
            break;
        case 0x02:
        case 0xD8:
        case 0x20: {
            if (in_progress_) break;  // reported when the opcode came in
            bool program = opcode == 0x02;
            if (received_.size() < (program ? 5u : 4u) || (!program && received_.size() != 4)) {
                fail(format("command 0x%02x at %.3f us with %zu bytes, not executed", opcode, us(time_ps), received_.size()));
                break;
            }
            if (!write_enable_) {
                fail(format("%s at %.3f us without a write enable, not executed", program ? "page program" : "erase",
                            us(time_ps)));
                break;
            }
            uint32_t start = address();
            FlashOperationKind kind = program ? FlashOperationKind::program
                                    : opcode == 0xD8 ? FlashOperationKind::block_erase : FlashOperationKind::subsector_erase;
            uint32_t base = program ? start & ~(page_bytes - 1)
                                    : start & ~((kind == FlashOperationKind::block_erase ? block_bytes : subsector_bytes) - 1);
            if (base >= config_.protected_from)
                fail(format("%s of 0x%06x at %.3f us reaches the golden image or the jump record", operation_name(kind),
                            start, us(time_ps)));
            if (program && received_.size() - 4 > page_bytes)
                fail(format("page program at %.3f us with %zu data bytes, more than a page", us(time_ps), received_.size() - 4));
            uint64_t duration = program ? config_.program_ps
                              : kind == FlashOperationKind::block_erase ? config_.block_erase_ps : config_.subsector_erase_ps;
            operations_.push_back({kind, start, time_ps, time_ps + duration, false});
            if (program) {
                program_address_ = start;
                program_data_.assign(received_.begin() + 4, received_.end());
            }
            in_progress_ = true;
            busy_until_ = time_ps + duration;
            break;
        }
        case 0x05:
        case 0x03:
        case 0x0B:
        case 0x9F:
            break;
        default:
            fail(format("unsupported command 0x%02x at %.3f us", opcode, us(time_ps)));
    }
}

void SpiFlash::pins(uint64_t time_ps, bool cs_n, bool clock, bool mosi) {
    if (!powered_) {
        last_cs_n_ = cs_n;
        last_clock_ = clock;
        last_mosi_ = mosi;
        return;
    }
    finish_operations(time_ps);

    // chip select falls: a new transfer, mode 0
    if (!cs_n && last_cs_n_) {
        if (deselected_at_ != 0 && time_ps - deselected_at_ < config_.deselect_ps)
            fail(format("chip select high for %.1f ns at %.3f us, needs %.1f ns", (time_ps - deselected_at_) * 1e-3,
                        us(time_ps), config_.deselect_ps * 1e-3));
        if (clock) fail(format("clock high when chip select fell at %.3f us (the writer uses mode 0)", us(time_ps)));
        selected_ = true;
        selected_at_ = time_ps;
        bits_ = 0;
        received_.clear();
        output_active_ = false;
        out_bit_ = 8;
        read_address_ = 0;
        last_rise_ = 0;
    }

    // chip select rises: the command ends
    if (cs_n && !last_cs_n_ && selected_) {
        if (last_rise_ != 0 && time_ps - last_rise_ < config_.select_hold_ps)
            fail(format("chip select rose %.1f ns after the last rising clock at %.3f us, needs %.1f ns",
                        (time_ps - last_rise_) * 1e-3, us(time_ps), config_.select_hold_ps * 1e-3));
        end_command(time_ps);
        selected_ = false;
        deselected_at_ = time_ps;
    }

    if (selected_ && mosi != last_mosi_ && last_rise_ != 0 && time_ps - last_rise_ < config_.data_hold_ps)
        fail(format("MOSI changed %.1f ns after a rising clock at %.3f us, needs %.1f ns", (time_ps - last_rise_) * 1e-3,
                    us(time_ps), config_.data_hold_ps * 1e-3));

    if (selected_ && clock && !last_clock_) {
        // rising clock: take MOSI as it was before this instant
        if (last_rise_ == 0 && time_ps - selected_at_ < config_.select_setup_ps)
            fail(format("first rising clock %.1f ns after chip select fell at %.3f us, needs %.1f ns",
                        (time_ps - selected_at_) * 1e-3, us(time_ps), config_.select_setup_ps * 1e-3));
        uint64_t period = received_.size() >= 1 && received_[0] == 0x03 ? config_.read_period_ps : config_.period_ps;
        if (last_rise_ != 0 && time_ps - last_rise_ < period)
            fail(format("clock period %.1f ns at %.3f us, needs %.1f ns", (time_ps - last_rise_) * 1e-3, us(time_ps),
                        period * 1e-3));
        if (last_fall_ != 0 && last_rise_ != 0 && time_ps - last_fall_ < config_.clock_low_ps)
            fail(format("clock low for %.1f ns at %.3f us", (time_ps - last_fall_) * 1e-3, us(time_ps)));
        if (mosi != last_mosi_ || (last_mosi_change_ > selected_at_ && time_ps - last_mosi_change_ < config_.data_setup_ps))
            fail(format("MOSI changed %.1f ns before a rising clock at %.3f us, needs %.1f ns",
                        (time_ps - (mosi != last_mosi_ ? time_ps : last_mosi_change_)) * 1e-3, us(time_ps),
                        config_.data_setup_ps * 1e-3));
        shift_ = static_cast<uint8_t>(shift_ << 1 | (last_mosi_ ? 1 : 0));
        ++bits_;
        last_rise_ = time_ps;
        if (bits_ % 8 == 0) {
            received_.push_back(shift_);
            uint8_t opcode = received_[0];
            if (received_.size() == 1) {
                if (in_progress_ && opcode != 0x05)
                    fail(format("command 0x%02x at %.3f us while the flash is busy", opcode, us(time_ps)));
                if (opcode == 0x05 || opcode == 0x9F) {
                    output_active_ = true;
                    out_bit_ = 8;
                    opcode_ = opcode;
                    read_address_ = 0;
                }
            }
            if ((opcode == 0x03 && received_.size() == 4) || (opcode == 0x0B && received_.size() == 5)) {
                output_active_ = true;
                out_bit_ = 8;
                opcode_ = opcode;
                read_address_ = (uint32_t(received_[1]) << 16 | uint32_t(received_[2]) << 8 | received_[3]) % config_.size_bytes;
            }
        }
    }

    if (selected_ && !clock && last_clock_) {
        if (time_ps - last_rise_ < config_.clock_high_ps)
            fail(format("clock high for %.1f ns at %.3f us", (time_ps - last_rise_) * 1e-3, us(time_ps)));
        last_fall_ = time_ps;
        if (output_active_) output_bit(time_ps);
    }

    if (mosi != last_mosi_) last_mosi_change_ = time_ps;
    last_cs_n_ = cs_n;
    last_clock_ = clock;
    last_mosi_ = mosi;
}

std::vector<uint8_t> TestImage::make(uint32_t identity, uint32_t length, uint64_t seed) {
    std::vector<uint8_t> image(length < 0x300 ? 0x300 : length, 0);
    const char header[] = "\xFF\x00Part: LFE5U-85F-8CABGA554 testbench image\x00\xFF";
    for (size_t i = 0; i < sizeof header - 1 && i < sync_offset; ++i) image[i] = static_cast<uint8_t>(header[i]);
    for (uint32_t i = sizeof header - 1; i < sync_offset; ++i) image[i] = 0xFF;
    for (unsigned i = 0; i < 4; ++i) image[sync_offset + i] = sync_word[i];
    uint32_t size = static_cast<uint32_t>(image.size());
    for (unsigned i = 0; i < 4; ++i) image[sync_offset + 4 + i] = static_cast<uint8_t>(size >> (24 - 8 * i));
    for (unsigned i = 0; i < 4; ++i) image[sync_offset + 8 + i] = static_cast<uint8_t>(identity >> (24 - 8 * i));
    uint64_t state = seed * 0xd1342543de82ef95ull + identity + 1;
    for (uint32_t i = sync_offset + 12; i + 4 < size; ++i) {
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        image[i] = static_cast<uint8_t>(state >> 40);
    }
    uint32_t crc = ethernet_crc(image.data(), size - 4);
    for (unsigned i = 0; i < 4; ++i) image[size - 4 + i] = static_cast<uint8_t>(crc >> (24 - 8 * i));
    return image;
}

uint32_t TestImage::verify_crc(const std::vector<uint8_t>& image) {
    return ethernet_crc(image.data() + page_bytes, image.size() - page_bytes);
}

std::vector<uint8_t> jump_record(uint32_t golden_address) {
    std::vector<uint8_t> record = {'J', 'U', 'M', 'P'};
    for (unsigned i = 0; i < 4; ++i) record.push_back(static_cast<uint8_t>(golden_address >> (24 - 8 * i)));
    return record;
}

namespace {

bool image_at(const SpiFlash& flash, uint32_t base, uint32_t* identity, std::string* reason) {
    std::vector<uint8_t> page = flash.read(base, page_bytes);
    int sync = -1;
    for (uint32_t i = 0; i + 4 <= page_bytes && sync < 0; ++i)
        if (page[i] == sync_word[0] && page[i + 1] == sync_word[1] && page[i + 2] == sync_word[2] && page[i + 3] == sync_word[3])
            sync = static_cast<int>(i);
    if (sync < 0 || sync + 12 > static_cast<int>(page_bytes)) {
        *reason = format("no sync word in the first page at 0x%06x", base);
        return false;
    }
    uint32_t length = 0, id = 0;
    for (unsigned i = 0; i < 4; ++i) length = length << 8 | page[sync + 4 + i];
    for (unsigned i = 0; i < 4; ++i) id = id << 8 | page[sync + 8 + i];
    if (length < 0x300 || length > 0x400000) {
        *reason = format("image at 0x%06x gives a length of %u bytes", base, length);
        return false;
    }
    std::vector<uint8_t> image = flash.read(base, length);
    uint32_t crc = ethernet_crc(image.data(), length - 4);
    uint32_t stored = 0;
    for (unsigned i = 0; i < 4; ++i) stored = stored << 8 | image[length - 4 + i];
    if (crc != stored) {
        *reason = format("image at 0x%06x is incomplete (its CRC fails)", base);
        return false;
    }
    *identity = id;
    return true;
}

}  // namespace

BootResult boot_select(const SpiFlash& flash) {
    BootResult result;
    std::string primary_reason;
    if (image_at(flash, 0, &result.identity, &primary_reason)) {
        result.image = BootImage::primary;
        result.reason = "primary image loaded";
        return result;
    }
    if (primary_reason.find("incomplete") != std::string::npos) {
        // A valid first page in front of a broken image: the update order
        // must never leave this, whatever the device then does
        result.image = BootImage::partial_primary;
        result.reason = primary_reason + " behind a valid first page";
        return result;
    }
    std::vector<uint8_t> jump = flash.read(jump_address, 8);
    if (!(jump[0] == 'J' && jump[1] == 'U' && jump[2] == 'M' && jump[3] == 'P')) {
        result.reason = primary_reason + ", and no jump record";
        return result;
    }
    uint32_t golden = 0;
    for (unsigned i = 0; i < 4; ++i) golden = golden << 8 | jump[4 + i];
    std::string golden_reason;
    if (image_at(flash, golden, &result.identity, &golden_reason)) {
        result.image = BootImage::golden;
        result.reason = primary_reason + ", golden image loaded";
        return result;
    }
    result.reason = primary_reason + ", and " + golden_reason;
    return result;
}

}  // namespace tb
