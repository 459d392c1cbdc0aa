# Damages: dipladenia_wb.sv
# keep input of the converter tied high
s/^\(    \.in_keep        (\)beat_keep),/\11'b1),/
