# rc factors of the corners
# The platform's rules hold one nominal model. Maximum and minimum RC scale it by the spread
# that the kit's own max and min rules give on this layout against its nominal rules:
# resistance 10%, capacitance 11.5%. Each adjust_rc scales the extracted values, not the last
# adjusted ones.
set rc_corners {
    slow {-res_factor 1.10 -cc_factor 1.115 -gndc_factor 1.115}
    fast {-res_factor 0.90 -cc_factor 0.885 -gndc_factor 0.885}
}
