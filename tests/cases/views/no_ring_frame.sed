/^    pin("ring_in_frame") {$/,/^    }$/d
