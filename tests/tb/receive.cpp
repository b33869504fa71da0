// Receive-side frames and line load

extern "C" {

// Queue tagged frames with a chosen start: the preamble bytes, and a first
// byte that is neither preamble nor SFD when first_byte is 0 to 255
void tb_frames_start(int port, int count, int vid, int pcp, int length, int preamble,
                     int first_byte) {
    for (int i = 0; i < count; i++) {
        Frame frame = make_frame(port, first_byte >= 0 ? kBadStart : kGood, true, vid, pcp,
                                 length);
        frame.start.clear();
        if (first_byte >= 0)
            frame.start.push_back(uint8_t(first_byte));
        frame.start.insert(frame.start.end(), size_t(preamble), 0x55);
        frame.start.push_back(0xD5);
        phys[port].queue.push_back(frame);
    }
}

// Queue good tagged frames until they fill the line for the given time
int tb_frames_lasting(int port, int vid, int pcp, int length_min, int length_max,
                      double duration_ns) {
    double line_ns = 0.0;
    int count = 0;
    while (line_ns < duration_ns) {
        int length = random_int(length_min, length_max);
        phys[port].queue.push_back(make_frame(port, kGood, true, vid, pcp, length));
        line_ns += 8.0 * (length + 20);
        count++;
    }
    return count;
}

// Start the line load counts of every port again
void tb_load_mark() {
    for (Phy& phy : phys) {
        phy.load_first = -1;
        phy.load_end = -1;
        phy.load_cycles = 0;
        phy.load_frames = 0;
        phy.held_cycles = 0;
    }
}

// Cycles of frames, preamble and gap against the cycles from the first
// frame's start to the last frame's gap, 1.0 at line rate
double tb_load_share(int port) {
    const Phy& phy = phys[port];
    if (phy.load_first < 0 || phy.load_end <= phy.load_first)
        return 0.0;
    return double(phy.load_cycles) / double(phy.load_end - phy.load_first);
}

int tb_load_frames(int port) {
    return int(phys[port].load_frames);
}

// Time in which the PHY had a frame to send and PAUSE held it back
double tb_load_held_us(int port) {
    return double(phys[port].held_cycles) * 8.0 / 1000.0;
}

int tb_random(int low, int high) {
    return random_int(low, high);
}

}  // extern "C"
