# Frozen table of the release 1.1 ECO, written by flow/berm_txa_eco/frozen_table.py
# (make eco-frozen-table) from the plan and the ECO stage's list of removed cells;
# do not edit.
#
# plan: 1617 cone cells, 70 new registers, at most 70 new leaf buffers, 1561 released cells left dead
# cells added at most (1617 + 70) x 1.42 + 70 = 2466
# nets: 1617 cone nets, 70 register outputs, 1669 loads on released nets, 2091 released nets that lose loads, 140 clock and scan joins
# nets rerouted at most 5587 x 1.42 = 7934

[frozen]
start = "build/berm_txa/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "placement: the released cells that the changed cones leave driving nothing are removed; clock_tree: the new registers of the skid buffers join the tree, with new leaf buffers (clkbuf_leaf_eco*) where no leaf within reach has room"
except = [
  # cells removed from the changed cones
  "_042750_",
  "_042751_",
  "_042802_",
  "_042847_",
  "_042867_",
  "_043338_",
  "_043623_",
  "_043648_",
  "_043884_",
  "_043898_",
  "_043908_",
  "_043909_",
  "_043910_",
  "_043911_",
  "_043912_",
  "_043913_",
  "_043945_",
  "_043947_",
  "_043948_",
  "_043949_",
  "_043950_",
  "_044003_",
  "_044007_",
  "_044221_",
  "_044222_",
  "_044223_",
  "_044225_",
  "_044256_",
  "_044261_",
  "_044262_",
  "_044263_",
  "_044264_",
  "_044279_",
  "_044280_",
  "_044281_",
  "_044282_",
  "_044288_",
  "_044289_",
  "_044290_",
  "_044291_",
  "_044292_",
  "_044293_",
  "_044294_",
  "_044295_",
  "_044296_",
  "_044297_",
  "_044298_",
  "_044299_",
  "_044300_",
  "_044301_",
  "_044302_",
  "_044303_",
  "_044304_",
  "_044305_",
  "_044306_",
  "_044307_",
  "_044308_",
  "_044309_",
  "_044310_",
  "_044311_",
  "_044312_",
  "_044313_",
  "_044314_",
  "_044315_",
  "_044316_",
  "_044317_",
  "_044318_",
  "_044319_",
  "_044320_",
  "_044321_",
  "_044322_",
  "_044323_",
  "_044324_",
  "_044325_",
  "_044326_",
  "_044327_",
  "_044328_",
  "_044329_",
  "_044330_",
  "_044331_",
  "_044332_",
  "_044333_",
  "_044334_",
  "_044335_",
  "_044336_",
  "_044337_",
  "_044338_",
  "_044339_",
  "_044340_",
  "_044341_",
  "_044342_",
  "_044343_",
  "_044344_",
  "_044345_",
  "_044346_",
  "_044347_",
  "_044348_",
  "_044349_",
  "_044350_",
  "_044351_",
  "_044352_",
  "_044353_",
  "_044354_",
  "_044358_",
  "_044364_",
  "_044376_",
  "_044421_",
  "_044437_",
  "_044494_",
  "_044529_",
  "_048296_",
  "_048307_",
  "_048308_",
  "_048309_",
  "_048310_",
  "_048316_",
  "_048317_",
  "_048318_",
  "_048319_",
  "_048320_",
  "_048321_",
  "_048322_",
  "_048323_",
  "_048324_",
  "_048325_",
  "_048332_",
  "_048335_",
  "_048336_",
  "_048337_",
  "_048338_",
  "_048339_",
  "_048340_",
  "_048341_",
  "_048362_",
  "_049591_",
  "_050010_",
  "_050019_",
  "_050020_",
  "_050034_",
  "_050053_",
  "_050054_",
  "_050055_",
  "_050061_",
  "_050115_",
  "_050116_",
  "_050117_",
  "_050118_",
  "_050271_",
  "_050272_",
  "_050273_",
  "_050274_",
  "_050275_",
  "_050276_",
  "_050277_",
  "_050278_",
  "_050280_",
  "_050281_",
  "_050283_",
  "_050284_",
  "_050285_",
  "_050286_",
  "_050292_",
  "_050293_",
  "_050294_",
  "_050295_",
  "_050296_",
  "_050297_",
  "_050298_",
  "_050299_",
  "_050300_",
  "_050301_",
  "_050302_",
  "_050303_",
  "_050304_",
  "_050305_",
  "_050306_",
  "_050307_",
  "_050308_",
  "_050309_",
  "_050310_",
  "_050311_",
  "_050312_",
  "_050313_",
  "_050314_",
  "_050315_",
  "_050316_",
  "_050317_",
  "_050318_",
  "_050319_",
  "_050320_",
  "_050321_",
  "_050322_",
  "_050323_",
  "_050324_",
  "_050326_",
  "_050327_",
  "_050328_",
  "_050329_",
  "_050330_",
  "_050331_",
  "_050332_",
  "_050333_",
  "_050334_",
  "_050335_",
  "_050336_",
  "_050337_",
  "_050338_",
  "_050339_",
  "_050340_",
  "_050341_",
  "_050342_",
  "_050343_",
  "_050344_",
  "_050345_",
  "_050346_",
  "_050347_",
  "_050348_",
  "_050350_",
  "_050351_",
  "_050352_",
  "_050353_",
  "_050354_",
  "_050355_",
  "_050356_",
  "_050357_",
  "_050358_",
  "_050359_",
  "_050360_",
  "_050361_",
  "_050362_",
  "_050363_",
  "_050364_",
  "_050365_",
  "_050366_",
  "_050367_",
  "_050368_",
  "_050369_",
  "_050370_",
  "_050371_",
  "_050372_",
  "_050373_",
  "_050374_",
  "_050375_",
  "_050376_",
  "_050377_",
  "_050378_",
  "_050379_",
  "_050380_",
  "_050381_",
  "_050382_",
  "_050383_",
  "_050384_",
  "_050385_",
  "_050386_",
  "_050387_",
  "_050388_",
  "_050390_",
  "_050391_",
  "_050392_",
  "_050394_",
  "_050395_",
  "_050396_",
  "_050397_",
  "_050398_",
  "_050399_",
  "_050400_",
  "_050401_",
  "_050402_",
  "_050403_",
  "_050404_",
  "_050405_",
  "_050406_",
  "_050407_",
  "_050408_",
  "_050409_",
  "_050410_",
  "_050411_",
  "_050412_",
  "_050414_",
  "_050437_",
  "_050522_",
  "_050523_",
  "_050524_",
  "_050525_",
  "_050526_",
  "_050527_",
  "_050528_",
  "_050529_",
  "_050530_",
  "_050531_",
  "_050532_",
  "_050533_",
  "_050534_",
  "_050535_",
  "_050536_",
  "_050564_",
  "_050719_",
  "_050731_",
  "_050732_",
  "_050733_",
  "_050734_",
  "_050735_",
  "_050736_",
  "_050805_",
  "_050823_",
  "_050902_",
  "_050903_",
  "_050904_",
  "_050905_",
  "_050906_",
  "_050907_",
  "_050908_",
  "_050909_",
  "_050911_",
  "_050914_",
  "_051177_",
  "_051188_",
  "_051191_",
  "_051192_",
  "_051193_",
  "_051194_",
  "_051195_",
  "_051196_",
  "_051197_",
  "_051198_",
  "_051199_",
  "_051200_",
  "_051201_",
  "_051202_",
  "_051203_",
  "_051204_",
  "_051205_",
  "_051206_",
  "_051207_",
  "_051208_",
  "_051209_",
  "_051210_",
  "_051211_",
  "_051212_",
  "_051213_",
  "_051214_",
  "_051215_",
  "_051216_",
  "_051217_",
  "_051218_",
  "_051219_",
  "_051220_",
  "_051221_",
  "_051222_",
  "_051223_",
  "_051224_",
  "_051225_",
  "_051226_",
  "_051227_",
  "_051229_",
  "_051232_",
  "_051302_",
  "_054205_",
  "_054206_",
  "_054209_",
  "_054210_",
  "_054211_",
  "_054212_",
  "_054213_",
  "_054215_",
  "_054216_",
  "_054217_",
  "_054230_",
  "_054231_",
  "_054232_",
  "_054233_",
  "_054234_",
  "_054235_",
  "_054247_",
  "_054267_",
  "_054268_",
  "_054269_",
  "_054270_",
  "_054271_",
  "_054272_",
  "_054273_",
  "_054305_",
  "_054450_",
  "_054451_",
  "_054460_",
  "_054463_",
  "_054476_",
  "_054726_",
  "_054729_",
  "_056229_",
  "_056230_",
  "_056235_",
  "_056250_",
  "_056253_",
  "_056257_",
  "_056258_",
  "_056259_",
  "_056260_",
  "_056261_",
  "_056263_",
  "_056264_",
  "_056265_",
  "_056266_",
  "_056267_",
  "_056268_",
  "_056269_",
  "_056270_",
  "_056271_",
  "_056272_",
  "_056273_",
  "_056274_",
  "_056282_",
  "_056283_",
  "_056286_",
  "_056350_",
  "_056352_",
  "_056354_",
  "_056355_",
  "_056356_",
  "_056357_",
  "_056358_",
  "_056359_",
  "_056412_",
  "_056413_",
  "_056414_",
  "_056415_",
  "_056416_",
  "_056417_",
  "_056419_",
  "_056420_",
  "_056421_",
  "_056804_",
  "_056836_",
  "_057432_",
  "_057470_",
  "_057497_",
  "_057503_",
  "_057669_",
  "_057670_",
  "_057672_",
  "_057673_",
  "_057674_",
  "_057675_",
  "_057676_",
  "_057677_",
  "_057684_",
  "_057685_",
  "_057702_",
  "_057703_",
  "_057704_",
  "_057705_",
  "_057706_",
  "_057707_",
  "_057708_",
  "_057709_",
  "_057710_",
  "_057711_",
  "_057712_",
  "_057713_",
  "_057714_",
  "_057715_",
  "_057716_",
  "_057717_",
  "_057718_",
  "_057719_",
  "_057720_",
  "_057721_",
  "_057722_",
  "_057723_",
  "_057724_",
  "_057725_",
  "_057726_",
  "_057727_",
  "_057728_",
  "_057729_",
  "_057730_",
  "_057731_",
  "_057732_",
  "_057733_",
  "_057734_",
  "_057735_",
  "_057736_",
  "_057737_",
  "_057738_",
  "_057739_",
  "_057740_",
  "_057741_",
  "_057742_",
  "_057743_",
  "_057744_",
  "_057745_",
  "_057746_",
  "_057747_",
  "_057748_",
  "_057749_",
  "_057750_",
  "_057751_",
  "_057752_",
  "_057753_",
  "_057754_",
  "_057755_",
  "_057758_",
  "_057759_",
  "_057760_",
  "_057761_",
  "_057772_",
  "_057834_",
  "_057835_",
  "_057836_",
  "_057837_",
  "_057838_",
  "_057839_",
  "_057854_",
  "_057855_",
  "_057856_",
  "_057857_",
  "_057858_",
  "_057859_",
  "_057860_",
  "_057861_",
  "_057869_",
  "_060704_",
  "_060708_",
  "_061690_",
  "_061691_",
  "_061692_",
  "_061693_",
  "_061694_",
  "_061696_",
  "_061697_",
  "_061698_",
  "_061699_",
  "_061700_",
  "_061701_",
  "_061715_",
  "_061716_",
  "_061717_",
  "_061718_",
  "_061719_",
  "_061720_",
  "_061721_",
  "_061722_",
  "_061723_",
  "_061724_",
  "_061725_",
  "_061726_",
  "_061727_",
  "_061728_",
  "_061729_",
  "_061730_",
  "_061731_",
  "_061732_",
  "_061733_",
  "_061734_",
  "_061735_",
  "_061736_",
  "_061737_",
  "_061738_",
  "_061739_",
  "_061740_",
  "_061741_",
  "_061742_",
  "_061743_",
  "_061744_",
  "_061745_",
  "_061746_",
  "_061747_",
  "_061748_",
  "_061749_",
  "_061750_",
  "_061751_",
  "_061752_",
  "_061753_",
  "_061754_",
  "_061755_",
  "_061756_",
  "_061757_",
  "_061758_",
  "_061759_",
  "_061760_",
  "_061761_",
  "_061762_",
  "_061763_",
  "_061764_",
  "_061765_",
  "_061766_",
  "_061767_",
  "_061768_",
  "_061769_",
  "_061770_",
  "_061771_",
  "_061772_",
  "_061773_",
  "_061774_",
  "_061775_",
  "_061776_",
  "_061777_",
  "_061778_",
  "_061779_",
  "_061780_",
  "_061781_",
  "_061782_",
  "_061783_",
  "_061784_",
  "_061785_",
  "_061786_",
  "_061787_",
  "_061788_",
  "_061789_",
  "_061790_",
  "_061791_",
  "_061792_",
  "_061793_",
  "_061794_",
  "_061795_",
  "_061796_",
  "_061797_",
  "_061798_",
  "_061799_",
  "_061800_",
  "_061801_",
  "_061802_",
  "_061804_",
  "_061806_",
  "_061807_",
  "_061814_",
  "_061821_",
  "_061822_",
  "_061823_",
  "_061824_",
  "_061825_",
  "_061826_",
  "_061827_",
  "_061828_",
  "_061829_",
  "_061830_",
  "_061831_",
  "_061832_",
  "_061833_",
  "_061869_",
  "_061946_",
  "_061978_",
  "_062007_",
  "_062009_",
  "_062010_",
  "_062011_",
  "_062012_",
  "_062013_",
  "_062014_",
  "_062015_",
  "_062016_",
  "_062017_",
  "_062018_",
  "_062019_",
  "_062020_",
  "_062021_",
  "_062022_",
  "_062023_",
  "_062035_",
  "_062043_",
  "_062045_",
  "_062049_",
  "_062050_",
  "_062051_",
  "_062052_",
  "_062053_",
  "_062054_",
  "_062055_",
  "_062056_",
  "_062057_",
  "_062058_",
  "_062059_",
  "_062060_",
  "_062061_",
  "_062062_",
  "_062063_",
  "_062064_",
  "_062065_",
  "_062066_",
  "_062067_",
  "_062068_",
  "_062069_",
  "_062070_",
  "_062071_",
  "_062072_",
  "_062073_",
  "_062074_",
  "_062075_",
  "_062076_",
  "_062077_",
  "_062078_",
  "_062079_",
  "_062080_",
  "_062081_",
  "_062090_",
  "_062091_",
  "_062142_",
  "_062143_",
  "_062144_",
  "_062191_",
  "_062192_",
  "_062193_",
  "_062204_",
  "_062205_",
  "_062206_",
  "_062207_",
  "_062208_",
  "_062219_",
  "_062220_",
  "_062221_",
  "_062222_",
  "_062223_",
  "_062224_",
  "_062225_",
  "_062226_",
  "_062227_",
  "_062228_",
  "_062240_",
  "_062241_",
  "_062242_",
  "_062243_",
  "_062244_",
  "_062245_",
  "_062247_",
  "_062248_",
  "_062249_",
  "_062250_",
  "_062251_",
  "_062252_",
  "_062253_",
  "_062254_",
  "_062255_",
  "_062256_",
  "_062257_",
  "_062258_",
  "_062259_",
  "_062260_",
  "_062261_",
  "_062262_",
  "_062263_",
  "_062264_",
  "_062265_",
  "_062266_",
  "_062267_",
  "_062268_",
  "_062269_",
  "_062270_",
  "_062271_",
  "_062272_",
  "_062273_",
  "_062274_",
  "_062275_",
  "_062276_",
  "_062277_",
  "_062278_",
  "_062279_",
  "_062280_",
  "_062281_",
  "_062282_",
  "_062283_",
  "_062284_",
  "_062285_",
  "_062286_",
  "_062287_",
  "_062288_",
  "_062289_",
  "_062290_",
  "_062291_",
  "_062292_",
  "_062293_",
  "_062294_",
  "_062295_",
  "_062296_",
  "_062297_",
  "_062298_",
  "_062299_",
  "_062300_",
  "_062301_",
  "_062302_",
  "_062303_",
  "_062304_",
  "_062305_",
  "_062306_",
  "_062307_",
  "_062308_",
  "_062309_",
  "_062310_",
  "_062311_",
  "_062312_",
  "_062313_",
  "_062314_",
  "_062315_",
  "_062316_",
  "_062317_",
  "_062318_",
  "_062319_",
  "_062320_",
  "_062321_",
  "_062322_",
  "_062323_",
  "_062324_",
  "_062325_",
  "_062326_",
  "_062327_",
  "_062328_",
  "_062329_",
  "_062330_",
  "_062331_",
  "_062332_",
  "_062333_",
  "_062334_",
  "_062335_",
  "_062336_",
  "_062337_",
  "_062338_",
  "_062339_",
  "_062340_",
  "_062341_",
  "_062342_",
  "_062343_",
  "_062344_",
  "_062345_",
  "_062346_",
  "_062347_",
  "_062348_",
  "_062349_",
  "_062350_",
  "_062351_",
  "_062352_",
  "_062353_",
  "_062354_",
  "_062355_",
  "_062356_",
  "_062357_",
  "_062358_",
  "_062359_",
  "_062360_",
  "_062361_",
  "_062362_",
  "_062363_",
  "_062364_",
  "_062365_",
  "_062366_",
  "_062367_",
  "_062368_",
  "_062369_",
  "_062370_",
  "_062371_",
  "_062372_",
  "_062373_",
  "_062374_",
  "_062375_",
  "_062376_",
  "_062377_",
  "_062378_",
  "_062379_",
  "_062380_",
  "_062381_",
  "_062382_",
  "_062383_",
  "_062384_",
  "_062385_",
  "_062386_",
  "_062387_",
  "_062388_",
  "_062389_",
  "_062390_",
  "_062391_",
  "_062392_",
  "_062393_",
  "_062394_",
  "_062395_",
  "_062396_",
  "_062397_",
  "_062398_",
  "_062399_",
  "_062400_",
  "_062401_",
  "_062402_",
  "_062403_",
  "_062404_",
  "_062405_",
  "_062406_",
  "_062407_",
  "_062408_",
  "_062409_",
  "_062410_",
  "_062411_",
  "_062412_",
  "_062413_",
  "_062414_",
  "_062415_",
  "_062416_",
  "_062417_",
  "_062418_",
  "_062419_",
  "_062420_",
  "_062421_",
  "_062422_",
  "_062423_",
  "_062424_",
  "_062425_",
  "_062426_",
  "_062427_",
  "_062428_",
  "_062429_",
  "_062430_",
  "_062431_",
  "_062432_",
  "_063600_",
  "_063620_",
  "_063621_",
  "_063625_",
  "_063797_",
  "_063881_",
  "_068635_",
  "_068636_",
  "_068638_",
  "_068851_",
  "_068852_",
  "_068853_",
  "_068854_",
  "_068855_",
  "_068856_",
  "_068857_",
  "_068858_",
  "_068859_",
  "_068860_",
  "_068861_",
  "_068862_",
  "_068863_",
  "_068864_",
  "_068865_",
  "_068866_",
  "_068867_",
  "_068868_",
  "_068869_",
  "_068870_",
  "_068871_",
  "_068872_",
  "_068873_",
  "_068874_",
  "_068875_",
  "_068876_",
  "_068877_",
  "_068878_",
  "_068879_",
  "_068880_",
  "_068881_",
  "_068882_",
  "_068883_",
  "_068884_",
  "_068886_",
  "_068887_",
  "_069080_",
  "_069081_",
  "_069082_",
  "_069083_",
  "_069085_",
  "_069086_",
  "_069087_",
  "_069088_",
  "_069089_",
  "_069090_",
  "_069091_",
  "_069092_",
  "_069093_",
  "_069094_",
  "_069095_",
  "_069096_",
  "_069097_",
  "_069098_",
  "_069099_",
  "_069100_",
  "_069101_",
  "_069102_",
  "_069123_",
  "_069759_",
  "_069760_",
  "_069761_",
  "_069762_",
  "_069763_",
  "_069764_",
  "_069765_",
  "_069766_",
  "_069767_",
  "_069768_",
  "_069769_",
  "_069770_",
  "_069771_",
  "_069772_",
  "_069773_",
  "_069774_",
  "_069775_",
  "_069776_",
  "_069777_",
  "_069778_",
  "_069787_",
  "_069788_",
  "_069789_",
  "_069801_",
  "_069814_",
  "_069816_",
  "_069817_",
  "_069818_",
  "_069819_",
  "_069820_",
  "_069821_",
  "_069822_",
  "_069823_",
  "_069824_",
  "_069825_",
  "_069826_",
  "_069827_",
  "_069828_",
  "_069829_",
  "_069830_",
  "_069831_",
  "_069832_",
  "_069833_",
  "_069834_",
  "_069835_",
  "_069836_",
  "_069847_",
  "_069848_",
  "_069849_",
  "_069850_",
  "_069851_",
  "_069852_",
  "_069853_",
  "_069854_",
  "_069855_",
  "_069856_",
  "_069857_",
  "_069858_",
  "_069859_",
  "_069860_",
  "_069864_",
  "_069865_",
  "_073311_",
  "_073423_",
  "_073424_",
  "_074333_",
  "_074433_",
  "_074434_",
  "_074435_",
  "_074436_",
  "_074437_",
  "_074438_",
  "_074587_",
  "_074692_",
  "_074693_",
  "_074694_",
  "_074695_",
  "_074696_",
  "_074697_",
  "_074698_",
  "_074699_",
  "_074700_",
  "_074701_",
  "_074702_",
  "_074703_",
  "_074704_",
  "_074705_",
  "_074706_",
  "_074707_",
  "_074708_",
  "_074709_",
  "_074710_",
  "_074711_",
  "_074712_",
  "_074713_",
  "_074714_",
  "_074715_",
  "_074716_",
  "_074717_",
  "_074718_",
  "_074719_",
  "_074720_",
  "_074721_",
  "_074722_",
  "_074723_",
  "_074724_",
  "_074725_",
  "_074726_",
  "_074727_",
  "_074728_",
  "_074729_",
  "_074730_",
  "_074731_",
  "_074732_",
  "_074733_",
  "_074734_",
  "_074735_",
  "_074736_",
  "_074737_",
  "_076337_",
  "_076338_",
  "_076339_",
  "_076340_",
  "_076341_",
  "_076342_",
  "_076343_",
  "_076344_",
  "_076345_",
  "_076346_",
  "_076347_",
  "_076348_",
  "_076349_",
  "_076350_",
  "_076351_",
  "_076352_",
  "_076353_",
  "_076354_",
  "_076355_",
  "_076356_",
  "_076357_",
  "_076358_",
  "_076359_",
  "_076360_",
  "_076361_",
  "_076362_",
  "_076363_",
  "_076364_",
  "_076365_",
  "_076366_",
  "_076367_",
  "_076368_",
  "_076369_",
  "_076370_",
  "_076371_",
  "_076372_",
  "_076373_",
  "_076374_",
  "_076375_",
  "_076376_",
  "_076377_",
  "_076378_",
  "_076379_",
  "_076380_",
  "_076381_",
  "_076382_",
  "_076383_",
  "_076384_",
  "_076385_",
  "_076386_",
  "_076387_",
  "_076388_",
  "_076389_",
  "_076390_",
  "_076391_",
  "_076392_",
  "_076393_",
  "_076394_",
  "_076395_",
  "_076396_",
  "_076397_",
  "_076398_",
  "_076399_",
  "_076400_",
  "_076401_",
  "_076402_",
  "_076403_",
  "_076404_",
  "_076405_",
  "_076407_",
  "_076408_",
  "_076409_",
  "_076437_",
  "_076516_",
  "_076526_",
  "_076533_",
  "_076534_",
  "_076535_",
  "_076536_",
  "_076537_",
  "_076538_",
  "_076539_",
  "_076540_",
  "_076541_",
  "_076542_",
  "_076543_",
  "_076544_",
  "_076545_",
  "_076546_",
  "_076547_",
  "_076548_",
  "_076549_",
  "_076550_",
  "_076551_",
  "_076552_",
  "_076553_",
  "_076554_",
  "_076555_",
  "_076556_",
  "_076557_",
  "_076558_",
  "_076559_",
  "_076561_",
  "_076562_",
  "_076563_",
  "_076564_",
  "_076565_",
  "_076566_",
  "_076567_",
  "_076568_",
  "_076569_",
  "_076570_",
  "_076571_",
  "_076572_",
  "_076573_",
  "_076574_",
  "_076575_",
  "_076576_",
  "_076577_",
  "_076578_",
  "_076579_",
  "_076580_",
  "_076581_",
  "_076582_",
  "_076583_",
  "_076584_",
  "_076585_",
  "_076586_",
  "_076587_",
  "_076588_",
  "_076589_",
  "_076590_",
  "_076591_",
  "_076592_",
  "_076593_",
  "_076594_",
  "_076595_",
  "_076596_",
  "_076597_",
  "_076598_",
  "_076599_",
  "_076600_",
  "_076601_",
  "_076602_",
  "_076603_",
  "_076604_",
  "_076605_",
  "_076606_",
  "_076607_",
  "_076608_",
  "_076609_",
  "_076610_",
  "_076611_",
  "_076612_",
  "_076613_",
  "_076614_",
  "_076615_",
  "_076616_",
  "_076617_",
  "_076618_",
  "_076619_",
  "_076620_",
  "_076621_",
  "_076622_",
  "_076623_",
  "_076624_",
  "_076625_",
  "_076626_",
  "_076627_",
  "_076628_",
  "_076629_",
  "_076630_",
  "_076631_",
  "_076632_",
  "_076633_",
  "_076634_",
  "_076635_",
  "_076636_",
  "_076637_",
  "_076638_",
  "_076639_",
  "_076640_",
  "_076641_",
  "_076642_",
  "_076643_",
  "_076644_",
  "_076645_",
  "_076646_",
  "_076647_",
  "_076648_",
  "_076649_",
  "_076650_",
  "_076651_",
  "_076652_",
  "_076653_",
  "_076654_",
  "_076655_",
  "_076656_",
  "_076657_",
  "_076658_",
  "_076659_",
  "_076660_",
  "_076661_",
  "_076662_",
  "_076663_",
  "_076664_",
  "_076665_",
  "_076666_",
  "_076667_",
  "_076668_",
  "_076669_",
  "_076670_",
  "_076671_",
  "_076672_",
  "_076673_",
  "_076674_",
  "_076675_",
  "_076676_",
  "_076725_",
  "_076726_",
  "_076734_",
  "_076747_",
  "_076748_",
  "_078063_",
  "_078230_",
  "_079154_",
  "_079158_",
  "_079165_",
  "_079166_",
  "_079168_",
  "_079173_",
  "_081337_",
  "_081338_",
  "_081339_",
  "_081340_",
  "_081341_",
  "_081414_",
  "_081415_",
  "fanout11220",
  "fanout11252",
  "fanout11665",
  "fanout11676",
  "fanout18597",
  "fanout18962",
  "fanout18976",
  "fanout18985",
  "fanout18992",
  "fanout19015",
  "fanout21340",
  "fanout21341",
  "fanout21424",
  "fanout21430",
  "fanout21432",
  "fanout21433",
  "fanout21439",
  "fanout21440",
  "fanout21445",
  "fanout21452",
  "fanout21457",
  "fanout21459",
  "fanout21465",
  "fanout21466",
  "fanout21474",
  "fanout21475",
  "fanout21494",
  "fanout21502",
  "fanout21602",
  "fanout21611",
  "hold21691",
  "hold21757",
  "hold21775",
  "hold21780",
  "hold21801",
  "rebuffer12890",
  "rebuffer13088",
  "rebuffer13091",
  "rebuffer13116",
  "rebuffer13138",
  "rebuffer13177",
  "rebuffer13183",
  "rebuffer15833",
  "rebuffer15834",
  "rebuffer15836",
  "rebuffer15837",
  "rebuffer15838",
  "rebuffer15951",
  "rebuffer15952",
  "rebuffer15953",
  "rebuffer15990",
  "rebuffer16204",
  "rebuffer16205",
  "rebuffer16206",
  "rebuffer16365",
  "rebuffer16434",
  "rebuffer16468",
  "rebuffer16469",
  "rebuffer16470",
  "rebuffer16471",
  "rebuffer1833",
  "rebuffer5006",
  "rebuffer5790",
  "rebuffer5809",
  "rebuffer5811",
  "rebuffer5866",
  "rebuffer5868",
  "rebuffer5870",
  "rebuffer5871",
  "rebuffer5872",
  "rebuffer6581",
  "rebuffer6582",
  "rebuffer6636",
  "rebuffer6637",
  "rebuffer6638",
  "rebuffer6640",
  "rebuffer6641",
  "rebuffer6642",
  "rebuffer6643",
  "rebuffer6645",
  "rebuffer6647",
  "rebuffer6648",
  "rebuffer6649",
  "rebuffer6650",
  "rebuffer6652",
  "rebuffer6653",
  "rebuffer6695",
  "rebuffer6696",
  "rebuffer6725",
  "rebuffer6728",
  "rebuffer6729",
  "rebuffer6731",
  "rebuffer6732",
  "rebuffer6733",
  "rebuffer6734",
  "rebuffer6736",
  "rebuffer6737",
  "rebuffer6752",
  "rebuffer6753",
  "rebuffer6755",
  "rebuffer6775",
  "rebuffer6790",
  "rebuffer6791",
  "rebuffer6815",
  "rebuffer6829",
  "rebuffer6966",
  "rebuffer9324",
  "rebuffer9435",
  "rebuffer9436",
  "rebuffer9530",
  "rebuffer9531",
  "rebuffer9535",
  "rebuffer9546",
  "remap13370",
  "remap13371",
  "remap13372",
  "remap13373",
  # registers and leaf buffers added to the clock tree
  "u_capture.u_ref_skid.entry\\[132\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[133\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[134\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[135\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[136\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[137\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[138\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[139\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[140\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[141\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[142\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[143\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[144\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[145\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[146\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[147\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[148\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[149\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[150\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[151\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[152\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[153\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[154\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[155\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[156\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[157\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[158\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[159\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[160\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[161\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[162\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[163\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.entry\\[164\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.read_ptr\\[2\\]$_DFFE_PP0P_",
  "u_capture.u_ref_skid.write_ptr\\[2\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[132\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[133\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[134\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[135\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[136\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[137\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[138\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[139\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[140\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[141\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[142\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[143\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[144\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[145\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[146\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[147\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[148\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[149\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[150\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[151\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[152\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[153\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[154\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[155\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[156\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[157\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[158\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[159\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[160\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[161\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[162\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[163\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.entry\\[164\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.read_ptr\\[2\\]$_DFFE_PP0P_",
  "u_capture.u_rx_skid.write_ptr\\[2\\]$_DFFE_PP0P_",
  "clkbuf_leaf_eco*",
]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 1561

[[goal]]
figure = "cells_added"
max = 2466

[[goal]]
figure = "nets_rerouted"
max = 7934

