141e597a003f8056f9b6b98ccb150610e110082803f041c4d2c7fcb60662768e  6_final.v
c2149a9064dcba13518926553e47a3e374d67754ba0c440939507c1f8db0d20f  6_final.gds, dates zeroed
