s/+ (word_valid ? increment_q\[channel\] : idle_increment_q\[channel\]);/+ increment_q[channel];/
