# Router settings kept in the database

# Repair buffers against crosstalk unasked, which no limit of this design calls for; at the top
# it added about 7,900 buffers and overflowed global routing. Turn those cures off.
set_signoff_parts -noise_cures 0
